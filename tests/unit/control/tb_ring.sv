// Ring node and crossing testbench, two nodes in series
`timescale 1ns/1ps

// One copy of the block's ring and register path
module tb_ring_copy (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data
);

  logic rst;
  logic ring_rst;
  logic core_rst_seen;
  logic ring_rst_seen;

  dpd_reset_sync u_core_rst_sync (.clk(core_clk), .reset_n_in(core_rst_n), .scan_mode(1'b0), .reset_out(rst));
  dpd_reset_sync u_ring_rst_sync (.clk(ring_clk), .reset_n_in(ring_rst_n), .scan_mode(1'b0), .reset_out(ring_rst));
  logic core_rst_caught;
  dpd_reset_sync u_core_rst_catch (.clk(ring_clk), .reset_n_in(core_rst_n), .scan_mode(1'b0), .reset_out(core_rst_caught));
  dpd_sync #(.WIDTH(1)) u_core_rst_seen (.clk(ring_clk), .data_in(core_rst_caught), .data_out(core_rst_seen));
  dpd_reset_sync u_ring_rst_seen (.clk(core_clk), .reset_n_in(ring_rst_n), .scan_mode(1'b0), .reset_out(ring_rst_seen));

  logic             access_valid;
  logic             access_write;
  logic [7:0]       access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             access_unmapped;
  logic             bypass;
  logic [7:0]       capture_offset;
  logic [15:0]      gap_limit;
  logic [15:0]      capture_timeout;
  logic [31:0]      energy_floor;
  logic [31:0]      load_ratio;
  logic [18*32-1:0] coefficients;
  logic             update_command;
  logic             build_command;
  logic             swap_command;

  dpd_regs u_regs (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_unmapped     (access_unmapped),
    .busy                (1'b0),
    .phase               (3'd0),
    .error               (3'd0),
    .swap_armed          (1'b0),
    .active_bank         (1'b0),
    .saturated_count     (8'd0),
    .update_cycles       (17'd0),
    .coefficients_locked (1'b0),
    .coefficient_write   (1'b0),
    .coefficient_index   (5'd0),
    .coefficient_data    (32'd0),
    .bypass              (bypass),
    .capture_offset      (capture_offset),
    .gap_limit           (gap_limit),
    .capture_timeout     (capture_timeout),
    .energy_floor        (energy_floor),
    .load_ratio          (load_ratio),
    .coefficients        (coefficients),
    .update_command      (update_command),
    .build_command       (build_command),
    .swap_command        (swap_command)
  );

  logic        ring_access_start;
  logic        ring_access_write;
  logic [7:0]  ring_access_addr;
  logic [31:0] ring_access_wdata;
  logic        ring_access_done;
  logic [1:0]  ring_access_status;
  logic [31:0] ring_access_rdata;
  logic        ring_access_ready;

  dpd_ring_node u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_rst_seen      (core_rst_seen),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_access_start  (ring_access_start),
    .ring_access_write  (ring_access_write),
    .ring_access_addr   (ring_access_addr),
    .ring_access_wdata  (ring_access_wdata),
    .ring_access_done   (ring_access_done),
    .ring_access_status (ring_access_status),
    .ring_access_rdata  (ring_access_rdata),
    .ring_access_ready  (ring_access_ready)
  );

  dpd_ring_xing u_xing (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .core_rst_seen      (core_rst_seen),
    .ring_access_start  (ring_access_start),
    .ring_access_write  (ring_access_write),
    .ring_access_addr   (ring_access_addr),
    .ring_access_wdata  (ring_access_wdata),
    .ring_access_done   (ring_access_done),
    .ring_access_status (ring_access_status),
    .ring_access_rdata  (ring_access_rdata),
    .ring_access_ready  (ring_access_ready),
    .clk                (core_clk),
    .rst                (rst),
    .ring_rst_seen      (ring_rst_seen),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata),
    .access_unmapped    (access_unmapped)
  );

  // Count accesses that reach the register file
  int writes_made = 0;
  int swaps_made = 0;
  int starts_made = 0;
  int crossing_errors = 0;
  int aborts_seen = 0;

  always @(posedge ring_clk) begin
    if (ring_access_start === 1'b1) starts_made++;
  end

  // Watch the ring side of the crossing against a core reset
  logic last_request = 1'b0;
  logic last_seen = 1'b0;
  logic last_acknowledge_seen = 1'b0;
  logic abort_due = 1'b0;

  always @(posedge ring_clk) begin
    if (abort_due) begin
      if (u_xing.request !== 1'b0 || ring_access_done !== 1'b1 || ring_access_status !== 2'd1) begin
        crossing_errors++;
        $display("ERROR at %0t: request not dropped with status 1 after core_rst_seen rose", $time);
      end
    end
    if (u_xing.request === 1'b1 && last_request === 1'b0) begin
      if (last_seen !== 1'b0) begin
        crossing_errors++;
        $display("ERROR at %0t: request raised while core_rst_seen was high", $time);
      end
      if (last_acknowledge_seen !== 1'b0) begin
        crossing_errors++;
        $display("ERROR at %0t: request raised while acknowledge was still seen high", $time);
      end
    end
    abort_due = !ring_rst && u_xing.request === 1'b1 && core_rst_seen === 1'b1;
    if (abort_due) aborts_seen++;
    last_request = u_xing.request;
    last_seen = core_rst_seen;
    last_acknowledge_seen = u_xing.acknowledge_seen;
  end

  always @(posedge core_clk) begin
    if (access_valid && access_write) writes_made++;
    if (swap_command) swaps_made++;
  end

endmodule

module tb_ring;

  import dpd_pkg::*;

  localparam real RING_PERIOD = 10.0;

  logic       ring_clk = 1'b0;
  logic       core_clk_0 = 1'b0;
  logic       core_clk_1 = 1'b0;
  logic       ring_rst_n = 1'b1;
  logic       core_rst_n_0 = 1'b1;
  logic       core_rst_n_1 = 1'b1;
  logic       host_valid = 1'b0;
  logic [7:0] host_data = '0;
  logic       middle_valid;
  logic [7:0] middle_data;
  logic       return_valid;
  logic [7:0] return_data;

  int errors = 0;
  logic [7:0] received [$];

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #0.4545 core_clk_0 = ~core_clk_0;
  always #0.5175 core_clk_1 = ~core_clk_1;

  tb_ring_copy u_copy_0 (
    .core_clk       (core_clk_0),
    .core_rst_n     (core_rst_n_0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (host_valid),
    .ring_in_data   (host_data),
    .ring_out_valid (middle_valid),
    .ring_out_data  (middle_data)
  );

  tb_ring_copy u_copy_1 (
    .core_clk       (core_clk_1),
    .core_rst_n     (core_rst_n_1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (middle_valid),
    .ring_in_data   (middle_data),
    .ring_out_valid (return_valid),
    .ring_out_data  (return_data)
  );

  // Collect the bytes that come back to the host
  always @(posedge ring_clk) begin
    if (return_valid === 1'b1) received.push_back(return_data);
    if (return_valid === 1'bx && $time > 2 * RING_PERIOD) begin
      errors++;
      $display("ERROR at %0t: ring_out_valid unknown", $time);
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Send six bytes, with random gaps if asked; a gap cuts the frame
  task automatic send_frame(input logic [7:0] header, input logic [7:0] addr, input logic [31:0] data,
                            input bit gaps);
    logic [7:0] bytes [6];
    bytes[0] = header;
    bytes[1] = addr;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      host_valid = 1'b1;
      host_data = bytes[index];
      if (gaps && $urandom_range(0, 2) == 0) begin
        @(negedge ring_clk);
        host_valid = 1'b0;
        host_data = $urandom;
        repeat ($urandom_range(0, 3)) @(negedge ring_clk);
      end
    end
    @(negedge ring_clk);
    host_valid = 1'b0;
    host_data = $urandom;
  endtask

  // Send six bytes with one idle cycle after byte number cut
  task automatic send_gapped_frame(input logic [7:0] header, input logic [7:0] addr, input logic [31:0] data,
                                   input int cut);
    logic [7:0] bytes [6];
    bytes[0] = header;
    bytes[1] = addr;
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      host_valid = 1'b1;
      host_data = bytes[index];
      if (index == cut) begin
        @(negedge ring_clk);
        host_valid = 1'b0;
      end
    end
    @(negedge ring_clk);
    host_valid = 1'b0;
    repeat (3) @(negedge ring_clk);
  endtask

  // Wait for six bytes back; give up after a number of ring cycles
  task automatic receive_frame(input int limit, output logic [7:0] bytes [6], output bit timed_out);
    int waited;
    waited = 0;
    while (received.size() < 6 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    timed_out = received.size() < 6;
    if (!timed_out) begin
      for (int index = 0; index < 6; index++) bytes[index] = received.pop_front();
    end
  endtask

  // One access through the ring; returns status and data of the response
  task automatic ring_access(input int hops, input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata, output bit timed_out);
    logic [7:0] bytes [6];
    send_frame({1'b0, write, 6'(hops)}, addr, wdata, 1'b0);
    receive_frame(200, bytes, timed_out);
    status = 2'bxx;
    rdata = 'x;
    if (!timed_out) begin
      if (bytes[0][7] !== 1'b1 || bytes[0][6] !== write || bytes[0][5:2] !== 4'd0) begin
        fail($sformatf("response header %02h", bytes[0]));
      end
      if (bytes[1] !== addr) fail($sformatf("response address %02h, expected %02h", bytes[1], addr));
      status = bytes[0][1:0];
      rdata = {bytes[5], bytes[4], bytes[3], bytes[2]};
    end
  endtask

  task automatic expect_access(input int hops, input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                               input logic [1:0] expected_status, input logic [31:0] expected_data,
                               input string name);
    logic [1:0] status;
    logic [31:0] rdata;
    bit timed_out;
    ring_access(hops, write, addr, wdata, status, rdata, timed_out);
    if (timed_out) begin
      fail({name, ": no response"});
    end else begin
      if (status !== expected_status) fail($sformatf("%s: status %0d, expected %0d", name, status, expected_status));
      if (rdata !== expected_data) fail($sformatf("%s: data %08h, expected %08h", name, rdata, expected_data));
    end
  endtask

  task automatic expect_silence(input int cycles, input string name);
    repeat (cycles) @(negedge ring_clk);
    if (received.size() != 0) begin
      fail($sformatf("%s: %0d unexpected bytes", name, received.size()));
      received.delete();
    end
  endtask

  // Assert both resets, release them after their minimum length
  task automatic release_resets();
    #0.2;
    ring_rst_n = 1'b0;
    core_rst_n_0 = 1'b0;
    core_rst_n_1 = 1'b0;
    #(3 * RING_PERIOD);
    ring_rst_n = 1'b1;
    core_rst_n_0 = 1'b1;
    core_rst_n_1 = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  initial begin
    logic [1:0] status;
    logic [31:0] rdata;
    bit timed_out;
    logic [7:0] bytes [6];
    int writes_before;
    int swaps_before;
    int outcome_counts [3];

    release_resets();

    // Both nodes by hop count, with the other node forwarding
    expect_access(0, 1'b1, ADDR_GAP_LIMIT, 32'h0000_1111, RING_DONE, 32'h0000_1111, "write node 0");
    expect_access(1, 1'b1, ADDR_GAP_LIMIT, 32'h0000_2222, RING_DONE, 32'h0000_2222, "write node 1");
    expect_access(0, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'h0000_1111, "read node 0");
    expect_access(1, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'h0000_2222, "read node 1");
    expect_access(1, 1'b1, ADDR_COEFFICIENT + 8'd3, 32'hDEAD_BEEF, RING_DONE, 32'hDEAD_BEEF, "coefficient node 1");
    expect_access(1, 1'b0, ADDR_COEFFICIENT + 8'd3, 32'h0, RING_DONE, 32'hDEAD_BEEF, "coefficient read node 1");
    expect_access(0, 1'b0, ADDR_COEFFICIENT + 8'd3, 32'h0, RING_DONE, 32'h0, "coefficient read node 0");
    expect_access(0, 1'b0, ADDR_CAPTURE_TIMEOUT, 32'h0, RING_DONE, 32'd4000, "reset value node 0");
    if (u_copy_0.gap_limit != 16'h1111 || u_copy_1.gap_limit != 16'h2222) fail("registers differ from the writes");
    $display("step addressing by hop count");

    // Unmapped address
    expect_access(1, 1'b0, 8'h40, 32'h0, RING_UNMAPPED, 32'h0, "unmapped read");
    expect_access(0, 1'b1, 8'h0C, 32'h1234_5678, RING_UNMAPPED, 32'h1234_5678, "unmapped write");
    $display("step unmapped");

    // A request for no node comes back with its count used up
    send_frame({2'b01, 6'd2}, 8'h05, 32'hCAFE_F00D, 1'b0);
    receive_frame(100, bytes, timed_out);
    if (timed_out) begin
      fail("request for hop 2 lost");
    end else if (bytes[0] !== 8'h40 || bytes[1] !== 8'h05 || {bytes[5], bytes[4], bytes[3], bytes[2]} !== 32'hCAFE_F00D) begin
      fail("request for hop 2 changed on the way");
    end
    if (u_copy_0.capture_timeout != 16'd4000 || u_copy_1.capture_timeout != 16'd4000) fail("hop 2 request was taken");
    $display("step pass through");

    // A second request for a busy node is dropped
    fork
      send_frame({2'b01, 6'd0}, ADDR_CAPTURE_OFFSET, 32'h11, 1'b0);
      begin
        repeat (7) @(negedge ring_clk);
        send_frame({2'b01, 6'd0}, ADDR_CAPTURE_OFFSET, 32'h22, 1'b0);
      end
    join
    receive_frame(100, bytes, timed_out);
    if (timed_out || bytes[0] !== 8'hC0 || bytes[2] !== 8'h11) fail("first of two requests not answered");
    expect_silence(60, "second request for a busy node");
    if (u_copy_0.capture_offset != 8'h11) fail("second request for a busy node was made");
    $display("step busy node drops a request");

    // Core in reset: status 1 and no register touched
    core_rst_n_1 = 1'b0;
    writes_before = u_copy_1.writes_made;
    expect_access(1, 1'b1, ADDR_GAP_LIMIT, 32'h0000_3333, RING_IN_RESET, 32'h0000_3333, "write to a core in reset");
    expect_access(1, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_IN_RESET, 32'h0, "read from a core in reset");
    expect_access(0, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'h0000_1111, "other node while one core is in reset");
    if (u_copy_1.writes_made != writes_before) fail("a core in reset was written");
    core_rst_n_1 = 1'b1;
    repeat (3) @(negedge ring_clk);
    expect_access(1, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'd16, "read after the core reset");
    $display("step core in reset");

    // Ring reset after two bytes of a request; the rest must not start a frame
    begin
      int starts_before;
      starts_before = u_copy_0.starts_made;
      writes_before = u_copy_0.writes_made;
      @(negedge ring_clk);
      host_valid = 1'b1;
      host_data = 8'h00;
      @(negedge ring_clk);
      host_data = ADDR_GAP_LIMIT;
      @(negedge ring_clk);
      host_valid = 1'b0;
      ring_rst_n = 1'b0;
      #(3 * RING_PERIOD);
      ring_rst_n = 1'b1;
      repeat (3) @(negedge ring_clk);
      received.delete();
      // Data bytes 0x40 00 00 00 arrive at once; 0x40 looks like a write header for hop 0
      host_valid = 1'b1;
      host_data = 8'h40;
      @(negedge ring_clk);
      host_data = ADDR_CAPTURE_OFFSET;
      @(negedge ring_clk);
      host_data = 8'h5A;
      @(negedge ring_clk);
      host_data = 8'h00;
      @(negedge ring_clk);
      host_valid = 1'b0;
      expect_silence(40, "rest of a frame cut by a ring reset");
      if (u_copy_0.starts_made != starts_before) fail("rest of a cut frame started an access");
      if (u_copy_0.capture_offset != 8'h11) fail("rest of a cut frame wrote a register");
      expect_access(0, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'h0000_1111, "read after a cut frame");
      expect_access(1, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'd16, "read of node 1 after a cut frame");
    end
    $display("step frame cut by a ring reset");

    // A frame with a gap is not acted on, in either node
    begin
      int starts_before [2];
      starts_before[0] = u_copy_0.starts_made;
      starts_before[1] = u_copy_1.starts_made;
      send_gapped_frame({2'b01, 6'd0}, ADDR_CAPTURE_OFFSET, 32'h0000_0077, 3);
      send_gapped_frame({2'b01, 6'd1}, ADDR_CAPTURE_OFFSET, 32'h0000_0078, 1);
      send_gapped_frame({2'b00, 6'd0}, ADDR_GAP_LIMIT, 32'h0, 4);
      // The tail 78 00 00 00 of the second frame is a short frame for hop 56,
      // which both nodes pass on, cut as it is
      repeat (20) @(negedge ring_clk);
      if (received.size() != 4 || received[0] !== 8'h76 || received[1] !== 8'h00) begin
        fail($sformatf("frames with a gap: %0d bytes back, expected the tail 76 00 00 00", received.size()));
      end
      received.delete();
      if (u_copy_0.starts_made != starts_before[0] || u_copy_1.starts_made != starts_before[1]) begin
        fail("a frame with a gap started an access");
      end
      if (u_copy_0.capture_offset != 8'h11 || u_copy_1.capture_offset != 8'h00) fail("a frame with a gap wrote a register");
    end
    $display("step frames with a gap");

    // Frames one idle cycle apart are all taken
    begin
      logic [7:0] first [6];
      fork
        begin
          send_frame({2'b01, 6'd2}, 8'h33, 32'h0102_0304, 1'b0);
          send_frame({2'b11, 6'd0}, 8'h34, 32'h0506_0708, 1'b0);
          send_frame({2'b01, 6'd1}, ADDR_CAPTURE_OFFSET, 32'h0000_0099, 1'b0);
        end
      join
      receive_frame(20, first, timed_out);
      if (timed_out || first[0] !== 8'h40 || first[1] !== 8'h33 || {first[5], first[4], first[3], first[2]} !== 32'h0102_0304) begin
        fail("first of three frames not passed through");
      end
      receive_frame(20, first, timed_out);
      if (timed_out || first[0] !== 8'hC0 || first[1] !== 8'h34 || {first[5], first[4], first[3], first[2]} !== 32'h0506_0708) begin
        fail("second of three frames not passed through");
      end
      receive_frame(100, first, timed_out);
      if (timed_out || first[0] !== 8'hC0 || first[1] !== ADDR_CAPTURE_OFFSET || first[2] !== 8'h99) begin
        fail("third of three frames not answered");
      end
      if (u_copy_1.capture_offset != 8'h99) fail("third of three frames not written");
    end
    $display("step frames one idle cycle apart");

    // Core reset between the node's start and the crossing's edge
    writes_before = u_copy_1.writes_made;
    fork
      ring_access(1, 1'b1, ADDR_GAP_LIMIT, 32'h0000_4444, status, rdata, timed_out);
      begin
        wait (u_copy_1.u_ring.ring_access_start === 1'b1);
        #1;
        core_rst_n_1 = 1'b0;
        #(3 * RING_PERIOD);
        core_rst_n_1 = 1'b1;
      end
    join
    if (timed_out || status !== RING_IN_RESET) fail("access started as the core went into reset: not answered with status 1");
    repeat (3) @(negedge ring_clk);
    if (u_copy_1.writes_made != writes_before) fail("access started as the core went into reset was made");
    expect_access(1, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'd16, "read after a reset at the start of an access");
    $display("step core reset at the start of an access");

    // Core reset pulses between two ring edges during an access
    outcome_counts = '{0, 0, 0};
    for (int offset = 0; offset < 90; offset++) begin
      writes_before = u_copy_1.writes_made;
      swaps_before = u_copy_1.swaps_made;
      fork
        ring_access(1, 1'b1, ADDR_COMMAND, 32'h4, status, rdata, timed_out);
        begin
          // Wait for the last byte to reach node 1, then a little more
          wait (u_copy_1.u_ring.ring_access_start === 1'b1);
          repeat (1 + offset / 10) @(posedge ring_clk);
          #(0.9 + 0.8 * (offset % 10));
          core_rst_n_1 = 1'b0;
          #(0.6 + 0.02 * (offset % 9));
          core_rst_n_1 = 1'b1;
        end
      join
      if (timed_out) begin
        fail($sformatf("offset %0d: no response after a short core reset", offset));
      end else if (status !== RING_DONE && status !== RING_IN_RESET) begin
        fail($sformatf("offset %0d: status %0d after a short core reset", offset, status));
      end else begin
        outcome_counts[status]++;
      end
      repeat (5) @(negedge ring_clk);
      if (u_copy_1.writes_made - writes_before > 1 || u_copy_1.swaps_made - swaps_before > 1) begin
        fail($sformatf("offset %0d: write repeated after a short core reset", offset));
      end
      if (status === RING_DONE && u_copy_1.swaps_made == swaps_before) begin
        fail($sformatf("offset %0d: status 0 but no write", offset));
      end
      expect_access(1, 1'b0, ADDR_CONTROL, 32'h0, RING_DONE, 32'h1, "read after a short core reset");
    end
    $display("step short core resets: %0d answered 0, %0d answered 1", outcome_counts[0], outcome_counts[1]);
    if (outcome_counts[0] == 0 || outcome_counts[1] == 0) fail("short core resets did not reach both outcomes");

    // Ring reset in mid-access: no response, then the ring works again
    for (int offset = 0; offset < 12; offset++) begin
      writes_before = u_copy_0.writes_made;
      fork
        send_frame({2'b01, 6'd0}, ADDR_CAPTURE_OFFSET, 32'(8'h60 + offset), 1'b0);
        begin
          wait (u_copy_0.u_ring.ring_access_start === 1'b1);
          #(0.7 * RING_PERIOD * offset / 2 + 1.3);
          ring_rst_n = 1'b0;
          #(3 * RING_PERIOD);
          ring_rst_n = 1'b1;
        end
      join
      repeat (3) @(negedge ring_clk);
      received.delete();
      repeat (30) @(negedge ring_clk);
      if (received.size() != 0) fail($sformatf("offset %0d: bytes after a ring reset", offset));
      received.delete();
      if (u_copy_0.writes_made - writes_before > 1) fail($sformatf("offset %0d: write repeated after a ring reset", offset));
      expect_access(0, 1'b0, ADDR_CONTROL, 32'h0, RING_DONE, 32'h1, "read after a ring reset");
      expect_access(1, 1'b0, ADDR_CONTROL, 32'h0, RING_DONE, 32'h1, "read of node 1 after a ring reset");
    end
    $display("step ring resets in mid-access");

    // Each reset at its minimum length, then straight back to work
    core_rst_n_0 = 1'b0;
    #(3 * RING_PERIOD);
    core_rst_n_0 = 1'b1;
    repeat (3) @(negedge ring_clk);
    expect_access(0, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'd16, "read after a minimum core reset");
    expect_access(0, 1'b1, ADDR_GAP_LIMIT, 32'h55, RING_DONE, 32'h55, "write after a minimum core reset");
    expect_access(0, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'h55, "read back after a minimum core reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(3 * RING_PERIOD);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    received.delete();
    expect_access(1, 1'b1, ADDR_GAP_LIMIT, 32'h77, RING_DONE, 32'h77, "write after a minimum ring reset");
    expect_access(1, 1'b0, ADDR_GAP_LIMIT, 32'h0, RING_DONE, 32'h77, "read after a minimum ring reset");
    $display("step minimum resets");

    expect_silence(20, "end");
    if (u_copy_0.crossing_errors + u_copy_1.crossing_errors != 0) fail("crossing rules broken");
    if (u_copy_1.aborts_seen == 0) fail("no access was cut by a core reset");
    $display("step crossing: %0d accesses cut by a core reset", u_copy_0.aborts_seen + u_copy_1.aborts_seen);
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
