// Update control testbench with scripted units behind gated clocks
`timescale 1ns/1ps
module tb_update_ctrl;

  import dpd_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        update_command = 1'b0;
  logic        build_command = 1'b0;
  logic        capture_done;
  logic        capture_error;
  logic [2:0]  capture_error_code;
  logic        corr_done;
  logic        solve_done;
  logic        solve_error;
  logic [2:0]  solve_error_code;
  logic        swap_armed;
  logic        swap_arming;
  logic        capture_start;
  logic        stream_start;
  logic [5:0]  stream_passes;
  logic        corr_start;
  logic        solve_start;
  logic        build_start;
  logic        cap_wake;
  logic        corr_wake;
  logic        solve_wake;
  logic        solve_owns_memory;
  logic        busy;
  logic [2:0]  phase;
  logic [2:0]  error;
  logic [16:0] update_cycles;
  logic        coefficients_locked;

  int errors = 0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  dpd_update_ctrl #(
    .CORR_LANES (1)
  ) u_dut (
    .clk                 (clk),
    .rst                 (rst),
    .update_command      (update_command),
    .build_command       (build_command),
    .capture_done        (capture_done),
    .capture_error       (capture_error),
    .capture_error_code  (capture_error_code),
    .corr_done           (corr_done),
    .solve_done          (solve_done),
    .solve_error         (solve_error),
    .solve_error_code    (solve_error_code),
    .swap_arming         (swap_arming),
    .capture_start       (capture_start),
    .stream_start        (stream_start),
    .stream_passes       (stream_passes),
    .corr_start          (corr_start),
    .solve_start         (solve_start),
    .build_start         (build_start),
    .cap_wake            (cap_wake),
    .corr_wake           (corr_wake),
    .solve_wake          (solve_wake),
    .solve_owns_memory   (solve_owns_memory),
    .busy                (busy),
    .phase               (phase),
    .error               (error),
    .update_cycles       (update_cycles),
    .coefficients_locked (coefficients_locked)
  );

  // Gate the unit clocks as the top level does
  logic cap_enable;
  logic corr_enable;
  logic solve_enable;
  logic clk_cap;
  logic clk_corr;
  logic clk_solve;

  always_ff @(posedge clk) begin
    cap_enable <= cap_wake | rst;
    corr_enable <= corr_wake | rst;
    solve_enable <= solve_wake | rst;
  end

  dpd_clock_gate u_gate_cap (.clk(clk), .enable(cap_enable), .test_enable(1'b0), .gated_clk(clk_cap));
  dpd_clock_gate u_gate_corr (.clk(clk), .enable(corr_enable), .test_enable(1'b0), .gated_clk(clk_corr));
  dpd_clock_gate u_gate_solve (.clk(clk), .enable(solve_enable), .test_enable(1'b0), .gated_clk(clk_solve));

  // Scripted unit behaviour, set by each test
  int capture_cycles = 20;
  int capture_fail_code = 0;
  int stream_cycles = 40;
  int solve_cycles = 30;
  int solve_fail_code = 0;
  int build_cycles = 25;

  // Capture unit on its gated clock: capture, then stream
  int capture_count;
  int stream_count;
  int stream_passes_seen;
  logic capture_running;
  logic stream_running;

  always_ff @(posedge clk_cap) begin
    if (rst) begin
      capture_running <= 1'b0;
      stream_running <= 1'b0;
      capture_done <= 1'b0;
      capture_error <= 1'b0;
      capture_error_code <= 3'd0;
    end else begin
      capture_done <= 1'b0;
      capture_error <= 1'b0;
      if (capture_start) begin
        capture_running <= 1'b1;
        capture_count <= 0;
      end else if (capture_running) begin
        capture_count <= capture_count + 1;
        if (capture_count == capture_cycles) begin
          capture_running <= 1'b0;
          if (capture_fail_code != 0) begin
            capture_error <= 1'b1;
            capture_error_code <= 3'(capture_fail_code);
          end else begin
            capture_done <= 1'b1;
          end
        end
      end
      if (stream_start) begin
        stream_running <= 1'b1;
        stream_count <= 0;
        stream_passes_seen <= stream_passes;
      end else if (stream_running) begin
        stream_count <= stream_count + 1;
        if (stream_count == stream_cycles) stream_running <= 1'b0;
      end
    end
  end

  // Correlation unit ends a few cycles after the stream
  int corr_count;
  logic corr_running;

  always_ff @(posedge clk_corr) begin
    if (rst) begin
      corr_running <= 1'b0;
      corr_done <= 1'b0;
    end else begin
      corr_done <= 1'b0;
      if (corr_start) begin
        corr_running <= 1'b1;
        corr_count <= 0;
      end else if (corr_running) begin
        corr_count <= corr_count + 1;
        if (corr_count == stream_cycles + 5) begin
          corr_running <= 1'b0;
          corr_done <= 1'b1;
        end
      end
    end
  end

  // Solver and builder share the solve clock
  int solve_count;
  logic solve_running;
  int build_count;
  logic build_running;
  logic build_end_marker;
  logic builder_busy;
  int drain_left;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      solve_running <= 1'b0;
      solve_done <= 1'b0;
      solve_error <= 1'b0;
      solve_error_code <= 3'd0;
      build_running <= 1'b0;
      build_end_marker <= 1'b0;
      builder_busy <= 1'b0;
      drain_left <= 0;
    end else begin
      solve_done <= 1'b0;
      solve_error <= 1'b0;
      build_end_marker <= 1'b0;
      if (solve_start) begin
        solve_running <= 1'b1;
        solve_count <= 0;
      end else if (solve_running) begin
        solve_count <= solve_count + 1;
        if (solve_count == solve_cycles) begin
          solve_running <= 1'b0;
          if (solve_fail_code != 0) begin
            solve_error <= 1'b1;
            solve_error_code <= 3'(solve_fail_code);
          end else begin
            solve_done <= 1'b1;
          end
        end
      end
      if (build_start) begin
        build_running <= 1'b1;
        build_count <= 0;
        builder_busy <= 1'b1;
        drain_left <= 0;
      end else if (build_running) begin
        build_count <= build_count + 1;
        if (build_count == build_cycles) begin
          build_running <= 1'b0;
          build_end_marker <= 1'b1;
          drain_left <= 4;
        end
      end

      // Drain the marker on the solve clock until it has left W3
      if (!build_start && drain_left != 0) begin
        drain_left <= drain_left - 1;
        if (drain_left == 1) builder_busy <= 1'b0;
      end
    end
  end

  // Actuator swap state on the free clock
  // The marker passes W1, W2 and W3 and arms the swap as it leaves W3,
  // unless a swap or the build's disarm takes that edge.
  logic [2:0] marker_stages;
  logic       frame_swap = 1'b0;
  logic       swap;

  assign swap = frame_swap & swap_armed;
  assign swap_arming = marker_stages[2] & ~swap & ~build_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_stages <= 3'd0;
      swap_armed <= 1'b0;
    end else begin
      marker_stages <= {marker_stages[1:0], build_end_marker};
      if (build_start || swap) begin
        swap_armed <= 1'b0;
      end else if (marker_stages[2]) begin
        swap_armed <= 1'b1;
      end
    end
  end

  // Count pulses and watch the wake rules
  int capture_starts = 0;
  int build_starts = 0;
  int solve_starts = 0;
  logic cap_wake_before;
  logic corr_wake_before;
  logic solve_wake_before;
  logic capture_pulse_seen;
  logic corr_pulse_seen;
  logic solve_pulse_seen;
  logic capture_done_last;
  logic corr_done_last;
  logic solve_done_last;

  always @(posedge clk) begin
    if (!rst) begin
      if (capture_start) capture_starts++;
      if (build_start) build_starts++;
      if (solve_start) solve_starts++;
      if ((capture_start || stream_start) && !cap_wake_before) fail("capture gate shut the cycle before its start pulse");
      if (corr_start && !corr_wake_before) fail("correlation gate shut the cycle before corr_start");
      if ((solve_start || build_start) && !solve_wake_before) fail("solve gate shut the cycle before its start pulse");
      if (capture_pulse_seen && !cap_wake) fail("capture gate shut the cycle after its done or error pulse");
      if (corr_pulse_seen && !corr_wake) fail("correlation gate shut the cycle after corr_done");
      if (solve_pulse_seen && !solve_wake) fail("solve gate shut the cycle after its done or error pulse");
      if (stream_start !== corr_start) fail("stream_start and corr_start apart");
      if (capture_done && capture_done_last) fail("capture_done held for two cycles");
      if (corr_done && corr_done_last) fail("corr_done held for two cycles");
      if (solve_done && solve_done_last) fail("solve_done held for two cycles");
      if (coefficients_locked !== busy) fail("coefficients_locked differs from busy");
      if (busy !== (phase != PHASE_IDLE)) fail("busy differs from the phase");
      if (solve_owns_memory !== (phase == PHASE_SOLUTION)) fail("solve_owns_memory differs from the solution phase");
    end
    cap_wake_before <= cap_wake;
    corr_wake_before <= corr_wake;
    solve_wake_before <= solve_wake;
    capture_pulse_seen <= capture_done | capture_error;
    corr_pulse_seen <= corr_done;
    solve_pulse_seen <= solve_done | solve_error;
    capture_done_last <= capture_done;
    corr_done_last <= corr_done;
    solve_done_last <= solve_done;
  end

  // Watch the end of each build at mid-cycle
  // The solve gate must let through the edge that arms the swap, at which the
  // builder's drain ends, and then exactly three more edges. A build started
  // within those cycles opens it again, so such an end is not counted. The
  // reset is taken as the last edge saw it, since the stimulus changes it at
  // mid-cycle.
  int solve_edges = 0;
  int edges_at_arming;
  int gate_watch = 0;
  int gate_checks = 0;
  int armings = 0;
  logic arming_seen = 1'b0;
  logic rst_taken = 1'b1;

  always @(posedge clk_solve) solve_edges++;

  always @(posedge clk) rst_taken <= rst;

  always @(negedge clk) begin
    if (rst_taken) begin
      gate_watch = 0;
    end else begin
      if (phase == PHASE_BUILD && swap_armed && !build_start) fail("busy in the build phase with the swap armed");
      if (arming_seen) begin
        if (busy || phase != PHASE_IDLE || !swap_armed) begin
          fail($sformatf("busy %0d, phase %0d, armed %0d after the edge that armed the swap", busy, phase, swap_armed));
        end
        if (builder_busy) fail("builder still draining after the edge that armed the swap");
        edges_at_arming = solve_edges;
        gate_watch = 4;
        armings++;
      end else if (gate_watch > 0) begin
        if (phase == PHASE_SOLUTION || phase == PHASE_BUILD) begin
          gate_watch = 0;
        end else begin
          gate_watch--;
          if (gate_watch == 0) begin
            gate_checks++;
            if (solve_edges - edges_at_arming != 3) begin
              fail($sformatf("solve gate let %0d edges through after the arming edge, expected 3",
                             solve_edges - edges_at_arming));
            end
          end
        end
      end
    end
    arming_seen = !rst_taken && swap_arming && phase == PHASE_BUILD;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Send a command pulse
  task automatic command(input logic update, input logic build);
    @(negedge clk);
    update_command = update;
    build_command = build;
    @(negedge clk);
    update_command = 1'b0;
    build_command = 1'b0;
  endtask

  // Wait until busy falls, with a watchdog
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (busy && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (busy) fail("update did not end");
  endtask

  // Run one update and check its outcome
  // Count the cycles from the one after the command to the one whose edge
  // arms the swap, both included, at mid-cycle.
  task automatic run_update(input string name, input int expected_error, input int expected_builds);
    int counted;
    int armed_count;
    int builds_before;
    int captures_before;
    logic [2:0] phases_seen;
    builds_before = build_starts;
    captures_before = capture_starts;
    @(negedge clk);
    update_command = 1'b1;
    @(negedge clk);
    update_command = 1'b0;
    counted = 1;
    if (!busy || phase != PHASE_CAPTURE) fail({name, ": not in the capture phase after the command"});
    if (error !== ERROR_NONE) fail({name, ": error not cleared at the start"});
    armed_count = -1;
    phases_seen = 3'd0;
    while (busy) begin
      if (phase > phases_seen) phases_seen = phase;
      if (swap_arming && armed_count < 0 && build_starts > builds_before) armed_count = counted;
      if (counted > 2000) begin
        fail({name, ": watchdog"});
        break;
      end
      @(negedge clk);
      counted++;
    end
    if (capture_starts != captures_before + 1) fail({name, ": capture started more than once"});
    if (build_starts != builds_before + expected_builds) fail({name, ": wrong number of builds"});
    if (error !== 3'(expected_error)) fail($sformatf("%s: error %0d, expected %0d", name, error, expected_error));
    if (expected_error == 0) begin
      if (phases_seen != PHASE_BUILD) fail({name, ": did not reach the build"});
      if (stream_passes_seen != 54) fail($sformatf("%s: %0d passes", name, stream_passes_seen));
      if (armed_count < 0 || int'(update_cycles) != armed_count) begin
        fail($sformatf("%s: update_cycles %0d, expected %0d", name, update_cycles, armed_count));
      end
    end
    $display("step %s: error %0d, update_cycles %0d", name, error, update_cycles);
  endtask

  // Send a command in the first cycle after the edge that arms the swap
  task automatic command_after_arming(input string name, input logic first_update, input logic second_update);
    int waited;
    int captures_before;
    int builds_before;
    logic [2:0] taken_phase;
    repeat (8) @(negedge clk);
    captures_before = capture_starts;
    builds_before = build_starts;
    command(first_update, !first_update);
    waited = 0;
    while (!(swap_arming && phase == PHASE_BUILD) && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!swap_arming) fail({name, ": swap never armed"});
    @(negedge clk);
    update_command = second_update;
    build_command = !second_update;
    @(negedge clk);
    update_command = 1'b0;
    build_command = 1'b0;
    taken_phase = phase;
    if (!busy || phase != (second_update ? PHASE_CAPTURE : PHASE_BUILD)) begin
      fail($sformatf("%s: command after the arming edge not taken, busy %0d, phase %0d", name, busy, phase));
    end
    wait_idle(3000);
    if (capture_starts != captures_before + int'(first_update) + int'(second_update) || build_starts != builds_before + 2) begin
      fail($sformatf("%s: %0d captures and %0d builds", name, capture_starts - captures_before,
                     build_starts - builds_before));
    end
    if (error !== ERROR_NONE || !swap_armed) fail($sformatf("%s: error %0d, armed %0d at the end", name, error, swap_armed));
    $display("step %s: phase %0d after the command, error %0d, armed %0d", name, taken_phase, error, swap_armed);
  endtask

  initial begin
    int saved_cycles;
    int captures_before;
    int builds_before;

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (busy || phase != PHASE_IDLE || update_cycles != 0 || cap_wake || corr_wake || solve_wake) begin
      fail("not idle after reset");
    end
    if (error !== ERROR_NONE || busy !== 1'b0) fail($sformatf("error %0d, busy %0d after the first reset", error, busy));

    // Full update
    run_update("update", 0, 1);

    // Another with other unit lengths
    capture_cycles = 3;
    stream_cycles = 7;
    solve_cycles = 2;
    build_cycles = 60;
    run_update("short units", 0, 1);

    // Capture errors end the update
    for (int code = 1; code <= 3; code++) begin
      capture_fail_code = code;
      run_update($sformatf("capture error %0d", code), code, 0);
    end
    capture_fail_code = 0;

    // Solver errors end the update
    for (int code = 4; code <= 5; code++) begin
      solve_fail_code = code;
      run_update($sformatf("solve error %0d", code), code, 0);
      if (solve_owns_memory) fail("solver keeps the memory after its error");
    end
    solve_fail_code = 0;

    // A build alone leaves update_cycles alone
    saved_cycles = update_cycles;
    builds_before = build_starts;
    command(1'b0, 1'b1);
    if (phase != PHASE_BUILD || !busy) fail("build command did not start a build");
    wait_idle(500);
    if (build_starts != builds_before + 1 || !swap_armed || error != ERROR_NONE) fail("build alone did not arm");
    if (update_cycles != saved_cycles) fail("build alone changed update_cycles");
    $display("step build alone: armed %0d", swap_armed);

    // An update while a swap is armed disarms and arms again
    if (!swap_armed) fail("no swap armed before the armed update");
    run_update("update with swap armed", 0, 1);

    // Commands while busy are ignored; update wins over build
    captures_before = capture_starts;
    builds_before = build_starts;
    command(1'b1, 1'b1);
    if (phase != PHASE_CAPTURE) fail("update did not win over build");
    repeat (5) @(negedge clk);
    command(1'b1, 1'b0);
    command(1'b0, 1'b1);
    wait_idle(2000);
    if (capture_starts != captures_before + 1 || build_starts != builds_before + 1) begin
      fail("a command during an update was taken");
    end
    builds_before = build_starts;
    command(1'b0, 1'b1);
    repeat (3) @(negedge clk);
    command(1'b1, 1'b0);
    command(1'b0, 1'b1);
    wait_idle(500);
    if (capture_starts != captures_before + 1 || build_starts != builds_before + 1) begin
      fail("a command during a build was taken");
    end
    $display("step commands while busy: ignored");

    // A core reset in each phase ends the update and clears the status
    for (int target = PHASE_CAPTURE; target <= PHASE_BUILD; target++) begin
      command(1'b1, 1'b0);
      while (phase != 3'(target)) @(negedge clk);
      repeat (2) @(negedge clk);
      rst = 1'b1;
      repeat (16) @(negedge clk);
      rst = 1'b0;
      @(negedge clk);
      if (busy !== 1'b0 || phase !== PHASE_IDLE) fail($sformatf("still busy after a reset in phase %0d", target));
      if (error !== ERROR_NONE) fail($sformatf("error %0d after a reset in phase %0d", error, target));
      $display("step reset in phase %0d: busy %0d, error %0d", target, busy, error);
      run_update("update after a reset", 0, 1);
    end

    // A reset while idle clears an earlier error
    capture_fail_code = 2;
    run_update("capture error before a reset", 2, 0);
    capture_fail_code = 0;
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (error !== ERROR_NONE || busy !== 1'b0) fail($sformatf("error %0d, busy %0d after a reset while idle", error, busy));
    $display("step reset while idle: error %0d", error);
    run_update("update after an idle reset", 0, 1);

    // Commands in the first cycle after the arming edge are taken
    command_after_arming("update after a build", 1'b0, 1'b1);
    command_after_arming("build after a build", 1'b0, 1'b0);
    command_after_arming("build after an update", 1'b1, 1'b0);
    command_after_arming("update after an update", 1'b1, 1'b1);

    // Check the gate at every build's end but three followed at once by a build,
    // one among the commands while busy and two after the arming edge
    repeat (8) @(negedge clk);
    $display("step solve gate: %0d of %0d build ends checked", gate_checks, armings);
    if (armings != 19 || gate_checks != armings - 3) fail("build ends missed by the solve gate check");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
