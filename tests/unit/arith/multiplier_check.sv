// Multiplier check for one operand size
module multiplier_check #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter bit EXHAUSTIVE = 0,
  parameter int COUNT = 1000
) (
  output logic done,
  output int errors
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH-1:0] a;
  logic signed [B_WIDTH-1:0] b;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;
  longint tested;

  dpd_multiplier #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH)) u_dut (
    .a(a),
    .b(b),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  function automatic longint random_operand(input int width, input int mode);
    longint value;
    value = {$urandom, $urandom};
    // Bias some draws to the extremes
    case (mode)
      0: value = -(longint'(1) <<< (width - 1));
      1: value = (longint'(1) <<< (width - 1)) - 1;
      2: value = 0;
      3: value = -1;
      default: value = value;
    endcase
    return value;
  endfunction

  task automatic check_pair(input longint a_value, input longint b_value);
    logic [WIDTH-1:0] expected;
    logic [WIDTH-1:0] observed;
    a = a_value[A_WIDTH-1:0];
    b = b_value[B_WIDTH-1:0];
    #1;
    expected = WIDTH'(longint'(a) * longint'(b));
    observed = product_sum + product_carry;
    if (observed !== expected) begin
      errors++;
      if (errors <= 5) begin
        $display("MISMATCH %0dx%0d: %0d * %0d gave %h, expected %h", A_WIDTH, B_WIDTH, a, b, observed, expected);
      end
    end
  endtask

  initial begin
    done = 0;
    errors = 0;
    tested = 0;
    if (EXHAUSTIVE) begin
      for (longint pair = 0; pair < 2 ** WIDTH; pair++) begin
        check_pair(pair >> B_WIDTH, pair);
        tested++;
      end
    end else begin
      for (int draw = 0; draw < COUNT; draw++) begin
        check_pair(random_operand(A_WIDTH, $urandom_range(0, 15)), random_operand(B_WIDTH, $urandom_range(0, 15)));
        tested++;
      end
    end
    $display("multiplier %0dx%0d: %0d products, %0d errors", A_WIDTH, B_WIDTH, tested, errors);
    done = 1;
  end

endmodule
