// FP32 reciprocal by restoring division
module dpd_fp_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic [31:0] result
);

  logic [4:0] count;
  logic [25:0] remainder;
  logic [23:0] mantissa;
  logic [25:0] quotient;
  logic [7:0] exponent;
  logic sign;
  logic zero;
  logic nan;
  logic inf;
  logic finish;

  // Sequence the 26 quotient bits
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      finish <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      finish <= 1'b0;
      count <= 5'd0;
    end else if (busy && !finish) begin
      count <= count + 5'd1;
      if (count == 5'd25) begin
        finish <= 1'b1;
      end
    end else if (finish) begin
      busy <= 1'b0;
      finish <= 1'b0;
    end
  end

  // Divide 1.0 by the significand, one bit a cycle
  logic [25:0] difference;

  assign difference = remainder - {2'b00, mantissa};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 26'h080_0000;
      mantissa <= {1'b1, divisor[22:0]};
      quotient <= 26'd0;
      exponent <= divisor[30:23];
      sign <= divisor[31];
      zero <= divisor[30:23] == 8'd0;
      nan <= (divisor[30:23] == 8'hFF) && (divisor[22:0] != 23'd0);
      inf <= (divisor[30:23] == 8'hFF) && (divisor[22:0] == 23'd0);
    end else if (busy && !finish) begin
      if (!difference[25]) begin
        remainder <= {difference[24:0], 1'b0};
        quotient <= {quotient[24:0], 1'b1};
      end else begin
        remainder <= {remainder[24:0], 1'b0};
        quotient <= {quotient[24:0], 1'b0};
      end
    end
  end

  // Round and pack
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] biased;
  logic [22:0] fraction;

  assign round_up = quotient[0] && ((remainder != 26'd0) || quotient[1]);
  assign rounded = {1'b0, quotient[24:1]} + 25'(round_up);

  always_comb begin
    if (quotient[25]) begin
      biased = 10'sd254 - $signed({2'b00, exponent});
      fraction = 23'd0;
    end else if (rounded[24]) begin
      biased = 10'sd254 - $signed({2'b00, exponent});
      fraction = 23'd0;
    end else begin
      biased = 10'sd253 - $signed({2'b00, exponent});
      fraction = rounded[22:0];
    end
  end

  always_comb begin
    if (nan) begin
      result = 32'h7FC0_0000;
    end else if (inf) begin
      result = {sign, 31'd0};
    end else if (zero) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (biased < 10'sd1) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, biased[7:0], fraction};
    end
  end

endmodule
