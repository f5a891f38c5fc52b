// SRAM wrapper testbench
module sram_tb;

  logic [2:0] done;
  int errors [3];

  sram_check #(.WORDS(64), .ADDR_WIDTH(6), .DATA_WIDTH(28)) u_64x28 (.done(done[0]), .errors(errors[0]));
  sram_check #(.WORDS(256), .ADDR_WIDTH(8), .DATA_WIDTH(64)) u_256x64 (.done(done[1]), .errors(errors[1]));
  sram_check #(.WORDS(128), .ADDR_WIDTH(7), .DATA_WIDTH(64)) u_128x64 (.done(done[2]), .errors(errors[2]));

  initial begin
    wait (&done);
    if (errors[0] + errors[1] + errors[2] == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d mismatches", errors[0] + errors[1] + errors[2]);
    end
    $finish;
  end

endmodule
