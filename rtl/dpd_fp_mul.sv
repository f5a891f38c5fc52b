// FP32 multiplier, three stages
module dpd_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Stage 1: unpack and form the significand product in carry-save form
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic zero_a;
  logic zero_b;
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;
  logic [49:0] product_sum;
  logic [49:0] product_carry;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign nan_a = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);
  assign inf_a = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);

  dpd_multiplier #(.A_WIDTH(25), .B_WIDTH(25)) u_significand (
    .a({2'b01, a[22:0]}),
    .b({2'b01, b[22:0]}),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic signed [9:0] s1_exponent;
  logic s1_sign;
  logic s1_nan;
  logic s1_inf;
  logic s1_zero;

  always_ff @(posedge clk) begin
    s1_sum <= product_sum[47:0];
    s1_carry <= product_carry[47:0];
    s1_exponent <= $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127;
    s1_sign <= a[31] ^ b[31];
    s1_nan <= nan_a || nan_b || (inf_a && zero_b) || (inf_b && zero_a);
    s1_inf <= inf_a || inf_b;
    s1_zero <= zero_a || zero_b;
  end

  // Stage 2: carry-propagate add
  logic [47:0] s2_product;
  logic signed [9:0] s2_exponent;
  logic s2_sign;
  logic s2_nan;
  logic s2_inf;
  logic s2_zero;

  always_ff @(posedge clk) begin
    s2_product <= s1_sum + s1_carry;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // Stage 3: normalize, round, pack
  logic [23:0] mantissa;
  logic guard;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_final;
  logic [22:0] fraction;

  always_comb begin
    if (s2_product[47]) begin
      mantissa = s2_product[47:24];
      guard = s2_product[23];
      sticky = s2_product[22:0] != 23'd0;
      exponent = s2_exponent + 10'sd1;
    end else begin
      mantissa = s2_product[46:23];
      guard = s2_product[22];
      sticky = s2_product[21:0] != 22'd0;
      exponent = s2_exponent;
    end
  end

  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + 25'(round_up);
  assign exponent_final = rounded[24] ? exponent + 10'sd1 : exponent;
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_comb begin
    if (s2_nan) begin
      product = 32'h7FC0_0000;
    end else if (s2_inf) begin
      product = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      product = {s2_sign, 31'd0};
    end else if (exponent_final < 10'sd1) begin
      product = {s2_sign, 31'd0};
    end else if (exponent_final > 10'sd254) begin
      product = {s2_sign, 8'hFF, 23'd0};
    end else begin
      product = {s2_sign, exponent_final[7:0], fraction};
    end
  end

endmodule
