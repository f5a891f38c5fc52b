// Behavioural model of fakeram7_64x28
module fakeram7_64x28 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  // Read the old word on every access, then store a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
