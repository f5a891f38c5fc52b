// Row of full adders
module dpd_csa_3to2 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] carry_bits;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    dpd_full_adder u_adder (
      .in_a(in_a[bit_index]),
      .in_b(in_b[bit_index]),
      .in_c(in_c[bit_index]),
      .sum(sum[bit_index]),
      .carry(carry_bits[bit_index])
    );
  end

  assign carry = {carry_bits[WIDTH-2:0], 1'b0};

endmodule
