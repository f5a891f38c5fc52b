// Multiplier testbench
module multiplier_tb;

  localparam int CHECKS = 9;

  logic [CHECKS-1:0] done;
  int errors [CHECKS];

  multiplier_check #(.A_WIDTH(8), .B_WIDTH(8), .EXHAUSTIVE(1)) u_8x8 (.done(done[0]), .errors(errors[0]));
  multiplier_check #(.A_WIDTH(14), .B_WIDTH(14), .COUNT(100000)) u_14x14 (.done(done[1]), .errors(errors[1]));
  multiplier_check #(.A_WIDTH(18), .B_WIDTH(18), .COUNT(100000)) u_18x18 (.done(done[2]), .errors(errors[2]));
  multiplier_check #(.A_WIDTH(25), .B_WIDTH(25), .COUNT(100000)) u_25x25 (.done(done[3]), .errors(errors[3]));
  multiplier_check #(.A_WIDTH(7), .B_WIDTH(5), .EXHAUSTIVE(1)) u_7x5 (.done(done[4]), .errors(errors[4]));
  multiplier_check #(.A_WIDTH(5), .B_WIDTH(9), .EXHAUSTIVE(1)) u_5x9 (.done(done[5]), .errors(errors[5]));
  multiplier_check #(.A_WIDTH(8), .B_WIDTH(18), .COUNT(50000)) u_8x18 (.done(done[6]), .errors(errors[6]));
  multiplier_check #(.A_WIDTH(24), .B_WIDTH(15), .COUNT(50000)) u_24x15 (.done(done[7]), .errors(errors[7]));
  multiplier_check #(.A_WIDTH(15), .B_WIDTH(28), .COUNT(50000)) u_15x28 (.done(done[8]), .errors(errors[8]));

  initial begin
    int total;
    wait (&done);
    total = 0;
    for (int check = 0; check < CHECKS; check++) begin
      total += errors[check];
    end
    if (total == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d mismatches", total);
    end
    $finish;
  end

endmodule
