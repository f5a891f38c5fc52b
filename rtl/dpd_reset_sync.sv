// Reset synchronizer
module dpd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage_first;
  logic stage_second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage_first <= 1'b1;
      stage_second <= 1'b1;
    end else begin
      stage_first <= 1'b0;
      stage_second <= stage_first;
    end
  end

  // Pass the raw reset in scan mode
  assign reset_out = scan_mode ? ~reset_n_in : stage_second;

endmodule
