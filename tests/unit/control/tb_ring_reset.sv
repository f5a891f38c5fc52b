// Ring node and crossing against a skewed core reset
`timescale 1ns/1ps

module tb_ring_reset;

  import dpd_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real CORE_PERIOD = 0.909;
  localparam real CORE_HIGH = 0.455;
  // Core resets fall this far either side of one ring edge, inside its setup window
  localparam real SKEW = 0.02;
  localparam real CORE_RESET_LENGTH = 3 * RING_PERIOD;
  localparam int RESPONSE_LIMIT = 400;
  localparam int SETTLE_CYCLES = 8;
  localparam int STATUS_READS = 3;
  localparam int FLOPS = 10;
  localparam int SITUATIONS = 2;

  logic       ring_clk = 1'b0;
  logic       core_clk = 1'b0;
  logic       ring_rst_n = 1'b1;
  logic       core_rst_n_a = 1'b1;
  logic       core_rst_n_b = 1'b1;
  logic       host_valid = 1'b0;
  logic [7:0] host_data = '0;
  logic       out_valid_a;
  logic [7:0] out_data_a;
  logic       out_valid_b;
  logic [7:0] out_data_b;

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_HIGH);
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  // Two copies of the top on the same clocks and ring input
  dpd copy_a (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_a),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tx_in_valid    (1'b0),
    .tx_in_frame    (1'b0),
    .tx_in_i        (14'd0),
    .tx_in_q        (14'd0),
    .tx_out_valid   (),
    .tx_out_frame   (),
    .tx_out_i       (),
    .tx_out_q       (),
    .fb_in_valid    (1'b0),
    .fb_in_i        (12'd0),
    .fb_in_q        (12'd0),
    .ring_in_valid  (host_valid),
    .ring_in_data   (host_data),
    .ring_out_valid (out_valid_a),
    .ring_out_data  (out_data_a),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  dpd copy_b (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_b),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tx_in_valid    (1'b0),
    .tx_in_frame    (1'b0),
    .tx_in_i        (14'd0),
    .tx_in_q        (14'd0),
    .tx_out_valid   (),
    .tx_out_frame   (),
    .tx_out_i       (),
    .tx_out_q       (),
    .fb_in_valid    (1'b0),
    .fb_in_i        (12'd0),
    .fb_in_q        (12'd0),
    .ring_in_valid  (host_valid),
    .ring_in_data   (host_data),
    .ring_out_valid (out_valid_b),
    .ring_out_data  (out_data_b),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  // Ring-side state machine flops that steer on the core reset
  string flop_names [FLOPS] = '{
    "u_xing.ring_state", "u_xing.request", "u_xing.ring_access_done", "u_xing.ring_access_status",
    "u_xing.ring_access_rdata", "u_ring.state", "u_ring.ring_access_start", "u_ring.response_index",
    "u_ring.response_status", "u_ring.response_data"
  };

  string situation_names [SITUATIONS] = '{
    "STATUS read, crossing waiting for acknowledge",
    "write, node starting the access"
  };

  // Read a listed flop of either copy
  function automatic logic [31:0] flop_value(input bit from_b, input int flop);
    case (flop)
      0: return from_b ? 32'(copy_b.u_xing.ring_state) : 32'(copy_a.u_xing.ring_state);
      1: return from_b ? 32'(copy_b.u_xing.request) : 32'(copy_a.u_xing.request);
      2: return from_b ? 32'(copy_b.u_xing.ring_access_done) : 32'(copy_a.u_xing.ring_access_done);
      3: return from_b ? 32'(copy_b.u_xing.ring_access_status) : 32'(copy_a.u_xing.ring_access_status);
      4: return from_b ? copy_b.u_xing.ring_access_rdata : copy_a.u_xing.ring_access_rdata;
      5: return from_b ? 32'(copy_b.u_ring.state) : 32'(copy_a.u_ring.state);
      6: return from_b ? 32'(copy_b.u_ring.ring_access_start) : 32'(copy_a.u_ring.ring_access_start);
      7: return from_b ? 32'(copy_b.u_ring.response_index) : 32'(copy_a.u_ring.response_index);
      8: return from_b ? 32'(copy_b.u_ring.response_status) : 32'(copy_a.u_ring.response_status);
      9: return from_b ? copy_b.u_ring.response_data : copy_a.u_ring.response_data;
      default: return 'x;
    endcase
  endfunction

  // Give copy A's flop the value that copy B's took at the same edge
  task automatic force_flop(input int flop);
    case (flop)
      0: force copy_a.u_xing.ring_state = copy_b.u_xing.ring_state;
      1: force copy_a.u_xing.request = copy_b.u_xing.request;
      2: force copy_a.u_xing.ring_access_done = copy_b.u_xing.ring_access_done;
      3: force copy_a.u_xing.ring_access_status = copy_b.u_xing.ring_access_status;
      4: force copy_a.u_xing.ring_access_rdata = copy_b.u_xing.ring_access_rdata;
      5: force copy_a.u_ring.state = copy_b.u_ring.state;
      6: force copy_a.u_ring.ring_access_start = copy_b.u_ring.ring_access_start;
      7: force copy_a.u_ring.response_index = copy_b.u_ring.response_index;
      8: force copy_a.u_ring.response_status = copy_b.u_ring.response_status;
      9: force copy_a.u_ring.response_data = copy_b.u_ring.response_data;
      default: ;
    endcase
  endtask

  task automatic release_flop(input int flop);
    case (flop)
      0: release copy_a.u_xing.ring_state;
      1: release copy_a.u_xing.request;
      2: release copy_a.u_xing.ring_access_done;
      3: release copy_a.u_xing.ring_access_status;
      4: release copy_a.u_xing.ring_access_rdata;
      5: release copy_a.u_ring.state;
      6: release copy_a.u_ring.ring_access_start;
      7: release copy_a.u_ring.response_index;
      8: release copy_a.u_ring.response_status;
      9: release copy_a.u_ring.response_data;
      default: ;
    endcase
  endtask

  int errors = 0;
  int case_errors = 0;

  task automatic fail(input string message);
    errors++;
    case_errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Collect the bytes that copy A sends back to the host
  logic [7:0] received [$];

  always @(posedge ring_clk) begin
    if (out_valid_a === 1'b1) received.push_back(out_data_a);
    if (out_valid_a === 1'bx && $time > 2 * RING_PERIOD) fail("ring_out_valid of copy A unknown");
  end

  // Check that the copies run in lock-step until the skewed reset
  bit lockstep = 1'b0;

  always @(posedge ring_clk) begin
    if (lockstep && (out_valid_a !== out_valid_b || (out_valid_a === 1'b1 && out_data_a !== out_data_b))) begin
      fail("ring outputs of the two copies differ before the skewed reset");
    end
  end

  // Drive a request's six bytes; return at the edge that samples the last
  task automatic send_request(input logic write, input logic [7:0] addr, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes[0] = {1'b0, write, 6'd0};
    bytes[1] = addr;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      host_valid = 1'b1;
      host_data = bytes[index];
    end
    @(posedge ring_clk);
  endtask

  task automatic end_request();
    @(negedge ring_clk);
    host_valid = 1'b0;
    host_data = 8'h00;
  endtask

  // Wait for six bytes back; give up after a number of ring cycles
  task automatic receive_response(input logic write, input logic [7:0] addr, input int limit,
                                  output logic [1:0] status, output logic [31:0] data, output bit timed_out);
    logic [7:0] bytes [6];
    int waited;
    waited = 0;
    while (received.size() < 6 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    timed_out = received.size() < 6;
    status = 2'bxx;
    data = 'x;
    if (!timed_out) begin
      for (int index = 0; index < 6; index++) bytes[index] = received.pop_front();
      if (bytes[0][7] !== 1'b1 || bytes[0][6] !== write || bytes[0][5:2] !== 4'd0) begin
        fail($sformatf("response header %02h", bytes[0]));
      end
      if (bytes[1] !== addr) fail($sformatf("response address %02h, expected %02h", bytes[1], addr));
      status = bytes[0][1:0];
      data = {bytes[5], bytes[4], bytes[3], bytes[2]};
    end
  endtask

  // One access that must be answered normally; returns whether it hung
  task automatic expect_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                               input logic [31:0] expected, input string name, output bit hung);
    logic [1:0] status;
    logic [31:0] rdata;
    send_request(write, addr, wdata);
    end_request();
    receive_response(write, addr, RESPONSE_LIMIT, status, rdata, hung);
    if (hung) begin
      fail($sformatf("%s: no response within %0d ring cycles, the ring hangs", name, RESPONSE_LIMIT));
    end else begin
      if (status !== RING_DONE) fail($sformatf("%s: status %0d, expected 0", name, status));
      if (rdata !== expected) fail($sformatf("%s: data %08h, expected %08h", name, rdata, expected));
    end
  endtask

  // Reset both copies, both domains, at their minimum length
  task automatic reset_both();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    core_rst_n_a = 1'b0;
    core_rst_n_b = 1'b0;
    #(CORE_RESET_LENGTH);
    ring_rst_n = 1'b1;
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;
    repeat (4) @(negedge ring_clk);
    received.delete();
  endtask

  // Intended state of a situation, from the named registers
  function automatic bit state_is(input bit from_b, input int situation, input bit after_edge);
    if (situation == 0) begin
      if (from_b) return copy_b.u_xing.ring_state.name() == "RING_REQUEST" && copy_b.u_xing.request === 1'b1;
      return copy_a.u_xing.ring_state.name() == "RING_REQUEST" && copy_a.u_xing.request === 1'b1;
    end
    if (after_edge) begin
      if (from_b) return copy_b.u_ring.state.name() == "NODE_ACCESS" && copy_b.u_ring.ring_access_start === 1'b1;
      return copy_a.u_ring.state.name() == "NODE_ACCESS" && copy_a.u_ring.ring_access_start === 1'b1;
    end
    if (from_b) return copy_b.u_ring.state.name() == "NODE_PENDING" && copy_b.u_ring.ring_access_ready === 1'b1;
    return copy_a.u_ring.state.name() == "NODE_PENDING" && copy_a.u_ring.ring_access_ready === 1'b1;
  endfunction

  int reference_latency = 0;
  int forces_changed = 0;
  int cases_hung = 0;
  int cases_failed = 0;
  string failed_cases [$];

  // One access cut by copy A's reset just before edge E and copy B's just after
  task automatic run_case(input int situation, input int flop);
    int number;
    int offset;
    logic write;
    logic [7:0] addr;
    logic [31:0] before_value;
    logic [31:0] cut_data;
    logic [31:0] later_data;
    logic [31:0] forced_value;
    logic [1:0] status;
    logic [31:0] rdata;
    bit changed;
    string outcome;
    bit lost;
    bit hung;

    number = situation * FLOPS + flop;
    case_errors = 0;
    before_value = 32'h0000_1100 + number;
    cut_data = 32'h0000_2200 + number;
    later_data = 32'h0000_3300 + number;
    write = situation == 1;
    addr = situation == 0 ? ADDR_STATUS : ADDR_GAP_LIMIT;
    offset = situation == 0 ? 3 : 1;
    $display("case %0d: %s, %s of copy A one edge late", number, situation_names[situation], flop_names[flop]);

    // Give both copies the same history
    reset_both();
    lockstep = 1'b1;
    expect_access(1'b1, ADDR_GAP_LIMIT, before_value, before_value, "write before the reset", hung);
    expect_access(1'b0, ADDR_GAP_LIMIT, 32'h0, before_value, "read before the reset", hung);
    if (case_errors != 0) begin
      lockstep = 1'b0;
      cases_failed++;
      failed_cases.push_back($sformatf("%0d (copies not ready)", number));
      $display("case %0d: failed, the copies are not ready for the case", number);
      return;
    end

    // Send the access; edge E comes offset edges after its last byte
    send_request(write, addr, write ? cut_data : 32'h0);
    end_request();
    repeat (offset - 1) @(negedge ring_clk);

    // Check the intended state half a cycle before edge E
    for (int index = 0; index < FLOPS; index++) begin
      if (flop_value(1'b0, index) !== flop_value(1'b1, index)) begin
        fail($sformatf("%s differs between the copies before the edge", flop_names[index]));
      end
    end
    if (!state_is(1'b0, situation, 1'b0) || !state_is(1'b1, situation, 1'b0)) begin
      fail("not in the intended state before the edge");
    end

    // Skew the core reset across edge E
    // Copy A's flop is forced to copy B's value just after the edge and released
    // before the next one, so it took the reset one edge after its neighbours.
    #(RING_PERIOD / 2 - SKEW);
    lockstep = 1'b0;
    core_rst_n_a = 1'b0;
    @(posedge ring_clk);
    #(SKEW / 2);
    changed = flop_value(1'b0, flop) !== flop_value(1'b1, flop);
    forced_value = flop_value(1'b1, flop);
    force_flop(flop);
    #(SKEW / 2);
    core_rst_n_b = 1'b0;
    if (flop_value(1'b0, flop) !== forced_value) fail("force did not take");
    if (changed) forces_changed++;
    outcome = changed ? "changed" : "left unchanged";
    $display("case %0d: the force %s %s of copy A", number, outcome, flop_names[flop]);

    // Copy B took edge E without the reset, in the intended state
    #(RING_PERIOD / 2 - SKEW);
    if (!state_is(1'b1, situation, 1'b1)) fail("copy B not in the intended state after the edge");
    release_flop(flop);
    #0.001;
    if (flop_value(1'b0, flop) !== forced_value) fail("forced value lost before the next edge");

    // Hold both core resets for the minimum length
    #(CORE_RESET_LENGTH + SKEW - RING_PERIOD / 2 - 0.001);
    core_rst_n_a = 1'b1;
    core_rst_n_b = 1'b1;

    // The cut access is answered with status 1
    receive_response(write, addr, RESPONSE_LIMIT, status, rdata, lost);
    if (lost) begin
      fail($sformatf("cut access: no response within %0d ring cycles", RESPONSE_LIMIT));
    end else begin
      if (status !== RING_IN_RESET) fail($sformatf("cut access: status %0d, expected 1", status));
      if (write && rdata !== cut_data) fail($sformatf("cut write: data %08h, expected %08h", rdata, cut_data));
      if (!write && rdata !== 32'h0) fail($sformatf("cut read: data %08h, expected 0", rdata));
    end

    // Every later access is answered normally
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    hung = 1'b0;
    for (int index = 0; index < STATUS_READS && !hung; index++) begin
      expect_access(1'b0, ADDR_STATUS, 32'h0, 32'h0, $sformatf("STATUS read %0d after the reset", index + 1), hung);
    end
    if (!hung) expect_access(1'b1, ADDR_GAP_LIMIT, later_data, later_data, "write after the reset", hung);
    if (!hung) expect_access(1'b0, ADDR_GAP_LIMIT, 32'h0, later_data, "read back after the reset", hung);
    if (hung) cases_hung++;

    if (case_errors == 0) begin
      $display("case %0d: passed, cut access status %0d, later accesses answered", number, status);
    end else begin
      outcome = hung ? ", the ring hangs" : "";
      cases_failed++;
      failed_cases.push_back($sformatf("%0d (%s, %s%s)", number, situation_names[situation], flop_names[flop], outcome));
      $display("case %0d: failed with %0d errors%s", number, case_errors, outcome);
    end
  endtask

  initial begin
    logic [1:0] status;
    logic [31:0] rdata;
    bit hung;
    int waited;

    $timeformat(-9, 3, " ns", 0);

    // Measure a STATUS read's response time without a reset
    reset_both();
    send_request(1'b0, ADDR_STATUS, 32'h0);
    end_request();
    waited = 1;
    while (received.size() == 0 && waited < RESPONSE_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    reference_latency = waited;
    receive_response(1'b0, ADDR_STATUS, RESPONSE_LIMIT, status, rdata, hung);
    if (hung || status !== RING_DONE) fail("reference STATUS read not answered");
    $display("step reference: a STATUS read answers %0d ring edges after its last byte", reference_latency);

    // Edges 1 and 3 after the last byte must fall inside the access
    // The response leaves three edges after the access ends, so it must come
    // back at least seven edges after the last byte.
    if (reference_latency < 7) fail("reference response too early for the chosen edges");

    for (int situation = 0; situation < SITUATIONS; situation++) begin
      for (int flop = 0; flop < FLOPS; flop++) begin
        run_case(situation, flop);
      end
    end

    $display("step summary: %0d cases, %0d forces changed a value, %0d cases failed, %0d hung",
             SITUATIONS * FLOPS, forces_changed, cases_failed, cases_hung);
    foreach (failed_cases[index]) $display("failed case %s", failed_cases[index]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
