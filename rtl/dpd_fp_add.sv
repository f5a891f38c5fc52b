// FP32 adder, three stages
module dpd_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Stage 1: unpack, order by magnitude, align
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;
  logic a_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] difference;
  logic [23:0] mantissa_large;
  logic [23:0] mantissa_small;
  logic [49:0] shifted;
  logic [25:0] aligned;
  logic aligned_sticky;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];

  // Flush denormal operands
  assign magnitude_a = (exponent_a == 8'd0) ? 31'd0 : a[30:0];
  assign magnitude_b = (exponent_b == 8'd0) ? 31'd0 : b[30:0];
  assign nan_a = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);
  assign inf_a = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);

  assign a_larger = magnitude_a >= magnitude_b;
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign difference = a_larger ? difference_ab : difference_ba;

  assign mantissa_large = a_larger ? {magnitude_a[30:23] != 8'd0, magnitude_a[22:0]} : {magnitude_b[30:23] != 8'd0, magnitude_b[22:0]};
  assign mantissa_small = a_larger ? {magnitude_b[30:23] != 8'd0, magnitude_b[22:0]} : {magnitude_a[30:23] != 8'd0, magnitude_a[22:0]};

  // Keep guard and round bits, fold the rest into sticky
  assign shifted = {mantissa_small, 26'd0} >> difference[5:0];
  assign aligned = (difference >= 8'd27) ? 26'd0 : shifted[49:24];
  assign aligned_sticky = (difference >= 8'd27) ? (mantissa_small != 24'd0) : (shifted[23:0] != 24'd0);

  logic [23:0] s1_large;
  logic [26:0] s1_small;
  logic [7:0] s1_exponent;
  logic s1_sign;
  logic s1_subtract;
  logic s1_nan;
  logic s1_inf;
  logic s1_inf_sign;
  logic s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_large <= mantissa_large;
    s1_small <= {aligned, aligned_sticky};
    s1_exponent <= a_larger ? magnitude_a[30:23] : magnitude_b[30:23];
    s1_sign <= a_larger ? a[31] : b[31];
    s1_subtract <= a[31] ^ b[31];
    s1_nan <= nan_a || nan_b || (inf_a && inf_b && (a[31] != b[31]));
    s1_inf <= inf_a || inf_b;
    s1_inf_sign <= inf_a ? a[31] : b[31];
    s1_zero_sign <= a[31] && b[31];
  end

  // Stage 2: add or subtract, count leading zeros
  logic [27:0] total;
  logic [4:0] leading;

  assign total = s1_subtract ? ({1'b0, s1_large, 3'd0} - {1'b0, s1_small}) : ({1'b0, s1_large, 3'd0} + {1'b0, s1_small});

  always_comb begin
    leading = 5'd27;
    for (int bit_index = 0; bit_index <= 26; bit_index++) begin
      if (total[bit_index]) begin
        leading = 5'(26 - bit_index);
      end
    end
  end

  logic [27:0] s2_total;
  logic [4:0] s2_leading;
  logic [7:0] s2_exponent;
  logic s2_sign;
  logic s2_nan;
  logic s2_inf;
  logic s2_inf_sign;
  logic s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_total <= total;
    s2_leading <= leading;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // Stage 3: normalize, round, pack
  logic [26:0] normalized;
  logic [23:0] mantissa;
  logic guard;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_final;
  logic [22:0] fraction;

  assign normalized = s2_total[26:0] << s2_leading;

  always_comb begin
    if (s2_total[27]) begin
      mantissa = s2_total[27:4];
      guard = s2_total[3];
      sticky = s2_total[2] || s2_total[1] || s2_total[0];
      exponent = $signed({2'b00, s2_exponent}) + 10'sd1;
    end else begin
      mantissa = normalized[26:3];
      guard = normalized[2];
      sticky = normalized[1] || normalized[0];
      exponent = $signed({2'b00, s2_exponent}) - $signed({5'd0, s2_leading});
    end
  end

  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + 25'(round_up);
  assign exponent_final = rounded[24] ? exponent + 10'sd1 : exponent;
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_comb begin
    if (s2_nan) begin
      sum = 32'h7FC0_0000;
    end else if (s2_inf) begin
      sum = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (s2_total == 28'd0) begin
      sum = {s2_zero_sign, 31'd0};
    end else if (exponent_final < 10'sd1) begin
      sum = {s2_sign, 31'd0};
    end else if (exponent_final > 10'sd254) begin
      sum = {s2_sign, 8'hFF, 23'd0};
    end else begin
      sum = {s2_sign, exponent_final[7:0], fraction};
    end
  end

endmodule
