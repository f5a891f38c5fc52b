// Exact signed multiplier to carry-save form
module dpd_multiplier #(parameter int A_WIDTH = 18, parameter int B_WIDTH = 18) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [A_WIDTH+B_WIDTH-1:0] product_sum,
  output logic [A_WIDTH+B_WIDTH-1:0] product_carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  logic [3*DIGITS-1:0] digits;
  logic [DIGITS*WIDTH-1:0] partial_rows;
  logic last_negative;
  logic [WIDTH-1:0] extra_row;
  logic [2*WIDTH-1:0] reduced;

  // Encode b
  dpd_booth_encoder #(.WIDTH(B_WIDTH), .DIGITS(DIGITS)) u_encoder (
    .value(b),
    .digits(digits)
  );

  // Form partial products of a
  dpd_booth_rows #(.A_WIDTH(A_WIDTH), .DIGITS(DIGITS), .WIDTH(WIDTH)) u_rows (
    .multiplicand(a),
    .digits(digits),
    .rows(partial_rows),
    .last_negative(last_negative)
  );

  // Add the last digit's negate bit; the sign prefixes cancel modulo 2^WIDTH
  assign extra_row = WIDTH'(last_negative) << (2 * DIGITS - 2);

  // Reduce to a carry-save pair
  dpd_csa_reduce #(.ROWS(ROWS), .WIDTH(WIDTH), .OUT_ROWS(2)) u_reduce (
    .rows({extra_row, partial_rows}),
    .reduced(reduced)
  );

  assign product_sum = reduced[WIDTH-1:0];
  assign product_carry = reduced[2*WIDTH-1:WIDTH];

endmodule
