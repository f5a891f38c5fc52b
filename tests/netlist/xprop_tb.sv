// Unknown outputs after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_RING_PERIODS = 3;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int CHECK_CORE_CYCLES = 2000;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic tx_in_valid;
  logic tx_in_frame;
  logic [13:0] tx_in_i;
  logic [13:0] tx_in_q;
  logic tx_out_valid;
  logic tx_out_frame;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  logic checking;
  int unknown_count;
  int unknown_valid;
  int unknown_frame;
  int unknown_ring;
  int unknown_scan [8];
  int scan_high;
  int samples;
  int seed;

  dpd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tx_in_valid(tx_in_valid),
    .tx_in_frame(tx_in_frame),
    .tx_in_i(tx_in_i),
    .tx_in_q(tx_in_q),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Run both clocks from time zero
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Sample the control outputs on every falling edge of either clock
  // scan_out is held at 0 while scan_mode is low, so any value but 0 there
  // counts as a fault too.
  task automatic sample(input string clock_name);
    logic [10:0] control;
    control = {tx_out_valid, tx_out_frame, ring_out_valid, scan_out};
    samples++;
    if (scan_out !== 8'd0) begin
      if (scan_high < 10) $display("xprop: at %0.3f ns (%s) scan_out %b with scan_mode low", $realtime, clock_name, scan_out);
      scan_high++;
    end
    if ($isunknown(tx_out_valid)) unknown_valid++;
    if ($isunknown(tx_out_frame)) unknown_frame++;
    if ($isunknown(ring_out_valid)) unknown_ring++;
    foreach (unknown_scan[index]) begin
      if ($isunknown(scan_out[index])) unknown_scan[index]++;
    end
    if ($isunknown(control)) begin
      if (unknown_count < 10) begin
        $display("xprop: at %0.3f ns (%s) tx_out_valid %b tx_out_frame %b ring_out_valid %b scan_out %b",
                 $realtime, clock_name, tx_out_valid, tx_out_frame, ring_out_valid, scan_out);
      end
      unknown_count++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) sample("core_clk");
  end

  always @(negedge ring_clk) begin
    if (checking) sample("ring_clk");
  end

  // Drive transmit samples after reset
  always @(negedge core_clk) begin
    if (checking) begin
      tx_in_valid <= 1'($urandom);
      tx_in_frame <= ($urandom % 64) == 0;
      tx_in_i <= 14'($urandom);
      tx_in_q <= 14'($urandom);
    end
  end

  initial begin
    real reset_ns;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    checking = 1'b0;
    unknown_count = 0;
    unknown_valid = 0;
    unknown_frame = 0;
    unknown_ring = 0;
    foreach (unknown_scan[index]) unknown_scan[index] = 0;
    scan_high = 0;
    samples = 0;
    tx_in_valid = 1'b0;
    tx_in_frame = 1'b0;
    tx_in_i = '0;
    tx_in_q = '0;

    // Hold both resets for the minimum length
    reset_ns = RING_PERIOD_NS * RESET_RING_PERIODS;
    if (CORE_PERIOD_NS * RESET_CORE_CYCLES > reset_ns) reset_ns = CORE_PERIOD_NS * RESET_CORE_CYCLES;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xprop: both resets low for %0.1f ns from an unknown start, seed %0d", reset_ns, seed);
    #(reset_ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0.3f ns, checking %0d core_clk cycles", $realtime, CHECK_CORE_CYCLES);

    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;
    $display("xprop: unknown in %0d samples of tx_out_valid, %0d of tx_out_frame, %0d of ring_out_valid",
             unknown_valid, unknown_frame, unknown_ring);
    foreach (unknown_scan[index]) begin
      $display("xprop: unknown in %0d samples of scan_out[%0d]", unknown_scan[index], index);
    end
    if (samples == 0) begin
      $error("xprop: no output was sampled");
    end
    $display("xprop: scan_out other than 0 in %0d samples", scan_high);
    if (unknown_count == 0 && scan_high == 0 && samples > 0) begin
      $display("xprop: %0d samples of the control outputs, none unknown", samples);
      $display("XPROP PASS");
    end else begin
      $error("xprop: %0d of %0d samples hold an unknown control output", unknown_count, samples);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
