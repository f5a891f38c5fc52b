// Integer to FP32 conversion, scaled by 2^-32
module dpd_fp_convert (
  input  logic        clk,
  input  logic [47:0] value,
  output logic [31:0] result
);

  // Stage 1: magnitude
  logic [47:0] s1_magnitude;
  logic s1_sign;

  always_ff @(posedge clk) begin
    s1_magnitude <= value[47] ? (~value + 48'd1) : value;
    s1_sign <= value[47];
  end

  // Stage 2: count leading zeros
  logic [5:0] leading;

  always_comb begin
    leading = 6'd48;
    for (int bit_index = 0; bit_index <= 47; bit_index++) begin
      if (s1_magnitude[bit_index]) begin
        leading = 6'(47 - bit_index);
      end
    end
  end

  logic [47:0] s2_magnitude;
  logic [5:0] s2_leading;
  logic s2_sign;

  always_ff @(posedge clk) begin
    s2_magnitude <= s1_magnitude;
    s2_leading <= leading;
    s2_sign <= s1_sign;
  end

  // Stage 3: normalize
  logic [47:0] normalized;

  assign normalized = s2_magnitude << s2_leading;

  logic [24:0] s3_top;
  logic s3_sticky;
  logic [5:0] s3_leading;
  logic s3_sign;

  always_ff @(posedge clk) begin
    s3_top <= normalized[47:23];
    s3_sticky <= normalized[22:0] != 23'd0;
    s3_leading <= s2_leading;
    s3_sign <= s2_sign;
  end

  // Stage 4: round and pack
  logic round_up;
  logic [24:0] rounded;
  logic [7:0] exponent;

  assign round_up = s3_top[0] && (s3_sticky || s3_top[1]);
  assign rounded = {1'b0, s3_top[24:1]} + 25'(round_up);
  assign exponent = 8'd142 - {2'b00, s3_leading} + 8'(rounded[24]);

  always_comb begin
    if (s3_leading == 6'd48) begin
      result = 32'd0;
    end else if (rounded[24]) begin
      result = {s3_sign, exponent, rounded[23:1]};
    end else begin
      result = {s3_sign, exponent, rounded[22:0]};
    end
  end

endmodule
