// Row of 4-2 compressors
module dpd_csa_4to2 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  input  logic [WIDTH-1:0] in_d,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH:0] chain;
  logic [WIDTH-1:0] carry_bits;

  assign chain[0] = 1'b0;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    dpd_compressor_4to2 u_compressor (
      .in_a(in_a[bit_index]),
      .in_b(in_b[bit_index]),
      .in_c(in_c[bit_index]),
      .in_d(in_d[bit_index]),
      .carry_in(chain[bit_index]),
      .sum(sum[bit_index]),
      .carry(carry_bits[bit_index]),
      .carry_out(chain[bit_index+1])
    );
  end

  // Shift carries up one column, dropping the top one modulo 2^WIDTH
  assign carry = {carry_bits[WIDTH-2:0], 1'b0};

endmodule
