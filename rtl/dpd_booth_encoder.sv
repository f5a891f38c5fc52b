// Radix-4 Booth encoder
module dpd_booth_encoder #(
  parameter int WIDTH = 14,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [3*DIGITS-1:0] digits
);

  logic [2*DIGITS:0] extended;

  // Append the implied zero and sign-extend to whole digits
  assign extended = {{(2*DIGITS-WIDTH){value[WIDTH-1]}}, value, 1'b0};

  // Encode each digit as {negative, two, one}
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = extended[2*digit];
    assign middle = extended[2*digit+1];
    assign high = extended[2*digit+2];

    assign digits[3*digit] = middle ^ low;
    assign digits[3*digit+1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3*digit+2] = high;
  end

endmodule
