// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_SHIFTS = 128;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic core_clk;
  logic ring_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic tx_out_valid;
  logic tx_out_frame;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  int length [CHAINS];
  int invert [CHAINS];
  int on_ring [CHAINS];
  int errors [CHAINS];
  int unknown_early [CHAINS];
  int seed;

  dpd dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .tx_in_valid(1'b0),
    .tx_in_frame(1'b0),
    .tx_in_i(14'd0),
    .tx_in_q(14'd0),
    .tx_out_valid(tx_out_valid),
    .tx_out_frame(tx_out_frame),
    .tx_out_i(tx_out_i),
    .tx_out_q(tx_out_q),
    .fb_in_valid(1'b0),
    .fb_in_i(12'd0),
    .fb_in_q(12'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at the shift rate, out of phase
  initial begin
    core_clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(SHIFT_PERIOD_NS * 0.3);
    forever #(SHIFT_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Shift one chain and compare its output with its input
  // Inputs change on the falling edge. After m rising edges, scan_out shows
  // the bit that went in m - length edges before, inverted where the chain
  // inverts. Before that it must still be X, since the netlist starts from X.
  task automatic shift_chain(input int index);
    logic pattern [];
    logic expected;
    int total;
    total = length[index] + EXTRA_SHIFTS;
    pattern = new[total];
    foreach (pattern[bit_index]) begin
      pattern[bit_index] = 1'($urandom);
    end
    for (int edge_count = 0; edge_count < total; edge_count++) begin
      if (on_ring[index]) begin
        @(negedge ring_clk);
      end else begin
        @(negedge core_clk);
      end
      if (edge_count == length[index] - 1 && !$isunknown(scan_out[index])) begin
        unknown_early[index]++;
        $display("scan: chain %0d gives %b after %0d shifts, before its first bit can arrive",
                 index, scan_out[index], edge_count);
      end
      if (edge_count >= length[index]) begin
        expected = pattern[edge_count - length[index]] ^ 1'(invert[index]);
        if (scan_out[index] !== expected) begin
          if (errors[index] < 5) begin
            $display("scan: chain %0d shift %0d gives %b, expected %b", index, edge_count, scan_out[index], expected);
          end
          errors[index]++;
        end
      end
      scan_in[index] = pattern[edge_count];
    end
  endtask

  initial begin
    int failed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_in = 'x;
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", index), length[index]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", index), invert[index]) ||
          !$value$plusargs($sformatf("ring_%0d=%%d", index), on_ring[index])) begin
        $error("scan: chain %0d has no length, polarity or clock given", index);
        $finish;
      end
      if (length[index] < 1) begin
        $error("scan: chain %0d has length %0d", index, length[index]);
        $finish;
      end
      errors[index] = 0;
      unknown_early[index] = 0;
    end

    // Shift every chain at once
    $display("scan: shifting %0d chains with scan_en and scan_mode at 1, seed %0d", CHAINS, seed);
    for (int index = 0; index < CHAINS; index++) begin
      automatic int chain = index;
      fork
        shift_chain(chain);
      join_none
    end
    wait fork;

    // Report each chain
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (errors[index] == 0 && unknown_early[index] == 0) begin
        $display("scan: chain %0d on %s passed, %0d bits out after exactly %0d shifts", index,
                 on_ring[index] ? "ring_clk" : "core_clk", EXTRA_SHIFTS, length[index]);
      end else begin
        $display("scan: chain %0d on %s FAILED, %0d wrong bits, %0d early", index,
                 on_ring[index] ? "ring_clk" : "core_clk", errors[index], unknown_early[index]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
