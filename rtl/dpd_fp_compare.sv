// FP32 greater-or-equal compare
module dpd_fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        greater_equal
);

  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic nan_a;
  logic nan_b;

  // Flush denormals, treat NaN as unordered
  assign magnitude_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign magnitude_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  always_comb begin
    if (nan_a || nan_b) begin
      greater_equal = 1'b0;
    end else if (magnitude_a == 31'd0 && magnitude_b == 31'd0) begin
      greater_equal = 1'b1;
    end else if (a[31] != b[31]) begin
      greater_equal = !a[31];
    end else if (a[31]) begin
      greater_equal = magnitude_a <= magnitude_b;
    end else begin
      greater_equal = magnitude_a >= magnitude_b;
    end
  end

endmodule
