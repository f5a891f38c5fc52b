// Booth partial product row
module dpd_booth_row #(
  parameter int WIDTH = 14
) (
  input  logic signed [WIDTH-1:0] multiplicand,
  input  logic [2:0] digit,
  output logic [WIDTH:0] row
);

  logic one;
  logic two;
  logic negative;
  logic [WIDTH:0] magnitude;

  assign one = digit[0];
  assign two = digit[1];
  assign negative = digit[2];

  // Select one or two times the multiplicand
  assign magnitude = ({(WIDTH+1){one}} & {multiplicand[WIDTH-1], multiplicand}) | ({(WIDTH+1){two}} & {multiplicand, 1'b0});

  // Invert for a negative digit; the caller adds the one
  assign row = magnitude ^ {(WIDTH+1){negative}};

endmodule
