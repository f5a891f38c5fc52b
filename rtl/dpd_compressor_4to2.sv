// Exact 4-2 compressor
module dpd_compressor_4to2 (
  input  logic in_a,
  input  logic in_b,
  input  logic in_c,
  input  logic in_d,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic pair_parity;
  logic triple_parity;
  logic quad_parity;

  // Form partial parities
  assign pair_parity = in_a ^ in_b;
  assign triple_parity = pair_parity ^ in_c;
  assign quad_parity = triple_parity ^ in_d;

  // Keep carry_out independent of carry_in
  assign carry_out = pair_parity ? in_c : in_a;

  // Resolve sum and carry
  assign sum = quad_parity ^ carry_in;
  assign carry = quad_parity ? carry_in : in_d;

endmodule
