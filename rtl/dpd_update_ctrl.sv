// Update sequencer
module dpd_update_ctrl #(
  parameter int CORR_LANES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        update_command,
  input  logic        build_command,
  input  logic        capture_done,
  input  logic        capture_error,
  input  logic [2:0]  capture_error_code,
  input  logic        corr_done,
  input  logic        solve_done,
  input  logic        solve_error,
  input  logic [2:0]  solve_error_code,
  input  logic        swap_arming,
  output logic        capture_start,
  output logic        stream_start,
  output logic [5:0]  stream_passes,
  output logic        corr_start,
  output logic        solve_start,
  output logic        build_start,
  output logic        cap_wake,
  output logic        corr_wake,
  output logic        solve_wake,
  output logic        solve_owns_memory,
  output logic        busy,
  output logic [2:0]  phase,
  output logic [2:0]  error,
  output logic [16:0] update_cycles,
  output logic        coefficients_locked
);

  import dpd_pkg::*;

  localparam int PASSES = (CORR_ENTRIES + CORR_LANES - 1) / CORR_LANES;

  assign stream_passes = 6'(PASSES);

  // Decode the events of this cycle
  logic start_update;
  logic start_build;
  logic capture_finished;
  logic capture_failed;
  logic correlation_finished;
  logic solution_finished;
  logic solution_failed;
  logic build_finished;
  logic counting;

  assign start_update = update_command && phase == PHASE_IDLE;
  assign start_build = build_command && !update_command && phase == PHASE_IDLE;
  assign capture_finished = phase == PHASE_CAPTURE && capture_done;
  assign capture_failed = phase == PHASE_CAPTURE && capture_error;
  assign correlation_finished = phase == PHASE_CORRELATION && corr_done;
  assign solution_finished = phase == PHASE_SOLUTION && solve_done;
  assign solution_failed = phase == PHASE_SOLUTION && solve_error;

  // End the build at the edge that arms the swap
  assign build_finished = phase == PHASE_BUILD && swap_arming;

  // Step through the phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else if (start_update) begin
      phase <= PHASE_CAPTURE;
    end else if (start_build) begin
      phase <= PHASE_BUILD;
    end else if (capture_failed || solution_failed || build_finished) begin
      phase <= PHASE_IDLE;
    end else if (capture_finished) begin
      phase <= PHASE_CORRELATION;
    end else if (correlation_finished) begin
      phase <= PHASE_SOLUTION;
    end else if (solution_finished) begin
      phase <= PHASE_BUILD;
    end
  end

  assign busy = phase != PHASE_IDLE;
  assign coefficients_locked = busy;

  // Issue the start pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_start <= 1'b0;
      stream_start <= 1'b0;
      corr_start <= 1'b0;
      solve_start <= 1'b0;
      build_start <= 1'b0;
    end else begin
      capture_start <= start_update;
      stream_start <= capture_finished && !capture_failed;
      corr_start <= capture_finished && !capture_failed;
      solve_start <= correlation_finished;
      build_start <= start_build || (solution_finished && !solution_failed);
    end
  end

  // Hand the correlation memory to the solver
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_owns_memory <= 1'b0;
    end else if (correlation_finished) begin
      solve_owns_memory <= 1'b1;
    end else if (solution_finished || solution_failed) begin
      solve_owns_memory <= 1'b0;
    end
  end

  // Keep each gate open for one cycle after its unit's last pulse
  // The builder drains its end marker for three cycles after the last write,
  // so the solver's gate stays open two cycles past the arming edge.
  logic capture_linger;
  logic correlation_linger;
  logic solution_linger;
  logic build_ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_linger <= 1'b0;
      correlation_linger <= 1'b0;
      solution_linger <= 1'b0;
      build_ended <= 1'b0;
    end else begin
      capture_linger <= capture_failed || correlation_finished;
      correlation_linger <= correlation_finished;
      solution_linger <= solution_failed || build_ended;
      build_ended <= build_finished;
    end
  end

  // Open each gate a cycle ahead of its unit's start pulse
  assign cap_wake = start_update || phase == PHASE_CAPTURE || phase == PHASE_CORRELATION || capture_linger;
  assign corr_wake = capture_finished || phase == PHASE_CORRELATION || correlation_linger;
  assign solve_wake = correlation_finished || start_build || phase == PHASE_SOLUTION
                      || phase == PHASE_BUILD || build_ended || solution_linger;

  // Record the outcome
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= ERROR_NONE;
    end else if (start_update || start_build) begin
      error <= ERROR_NONE;
    end else if (capture_failed) begin
      error <= capture_error_code;
    end else if (solution_failed) begin
      error <= solve_error_code;
    end
  end

  // Count update cycles up to the arming of the swap
  logic measuring;

  always_ff @(posedge clk) begin
    if (rst) begin
      measuring <= 1'b0;
    end else if (start_update) begin
      measuring <= 1'b1;
    end else if (capture_failed || solution_failed || build_finished) begin
      measuring <= 1'b0;
    end
  end

  assign counting = measuring && update_cycles != '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_cycles <= 17'd0;
    end else if (start_update) begin
      update_cycles <= 17'd0;
    end else if (counting) begin
      update_cycles <= update_cycles + 17'd1;
    end
  end

endmodule
