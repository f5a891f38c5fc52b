// Booth partial products of one product
module dpd_booth_rows #(
  parameter int A_WIDTH = 14,
  parameter int DIGITS = 7,
  parameter int WIDTH = A_WIDTH + 2 * DIGITS
) (
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic [3*DIGITS-1:0] digits,
  output logic [DIGITS*WIDTH-1:0] rows,
  output logic last_negative
);

  localparam int FULL = (WIDTH > A_WIDTH + 2 * DIGITS + 2) ? WIDTH : A_WIDTH + 2 * DIGITS + 2;

  // Sign extension uses the prefixes {~s, s, s} on the first row and {1, ~s}
  // on the others. The rows then sum to the product plus 2^(A_WIDTH+2*DIGITS),
  // which the caller removes when WIDTH exceeds A_WIDTH+2*DIGITS.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [A_WIDTH:0] partial;
    logic sign;
    logic [FULL-1:0] placed;

    dpd_booth_row #(.WIDTH(A_WIDTH)) u_row (
      .multiplicand(multiplicand),
      .digit(digits[3*digit +: 3]),
      .row(partial)
    );

    assign sign = partial[A_WIDTH];

    // Place the row with its prefix and the previous digit's negate bit
    if (digit == 0) begin : g_first
      assign placed = FULL'({~sign, sign, sign, partial[A_WIDTH-1:0]});
    end else begin : g_other
      logic [FULL-1:0] shifted;
      logic [FULL-1:0] negate;

      assign shifted = FULL'({1'b1, ~sign, partial[A_WIDTH-1:0]}) << (2 * digit);
      assign negate = FULL'(digits[3*digit-1]) << (2 * digit - 2);
      assign placed = shifted | negate;
    end

    assign rows[digit*WIDTH +: WIDTH] = placed[WIDTH-1:0];
  end

  assign last_negative = digits[3*DIGITS-1];

endmodule
