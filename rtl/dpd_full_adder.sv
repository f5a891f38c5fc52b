// Full adder
module dpd_full_adder (
  input  logic in_a,
  input  logic in_b,
  input  logic in_c,
  output logic sum,
  output logic carry
);

  assign sum = in_a ^ in_b ^ in_c;
  assign carry = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

endmodule
