// DPD actuator and adaptation engine
module dpd #(
  parameter int CORR_LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        tx_in_valid,
  input  logic        tx_in_frame,
  input  logic [13:0] tx_in_i,
  input  logic [13:0] tx_in_q,
  output logic        tx_out_valid,
  output logic        tx_out_frame,
  output logic [13:0] tx_out_i,
  output logic [13:0] tx_out_q,

  input  logic        fb_in_valid,
  input  logic [11:0] fb_in_i,
  input  logic [11:0] fb_in_q,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import dpd_pkg::*;

  logic clk;
  logic rst;
  logic ring_rst;
  logic core_rst_seen;
  logic ring_rst_seen;

  // Drive scan outputs until stitching
  assign scan_out = 8'h00;

  assign clk = core_clk;

  // Reset synchronizers
  dpd_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (rst)
  );

  dpd_reset_sync u_ring_rst_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (ring_rst)
  );

  // Catch a core reset of any length on ring_clk, then resample it
  // The ring node and crossing steer their state machines on core_rst_seen,
  // so it must change only at ring_clk edges. The catching flops set
  // asynchronously and could reach those registers at different edges.
  logic core_rst_caught;

  dpd_reset_sync u_core_rst_catch (
    .clk        (ring_clk),
    .reset_n_in (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_rst_caught)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_core_rst_seen (
    .clk      (ring_clk),
    .data_in  (core_rst_caught),
    .data_out (core_rst_seen)
  );

  dpd_reset_sync u_ring_rst_seen (
    .clk        (core_clk),
    .reset_n_in (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (ring_rst_seen)
  );

  // Wake terms of the root gates
  logic act_wake;
  logic table_busy;
  logic cap_wake;
  logic corr_wake;
  logic solve_wake;

  logic act_enable;
  logic cap_enable;
  logic corr_enable;
  logic solve_enable;

  always_ff @(posedge clk) begin
    act_enable <= act_wake | table_busy | rst;
  end

  always_ff @(posedge clk) begin
    cap_enable <= cap_wake | rst;
  end

  always_ff @(posedge clk) begin
    corr_enable <= corr_wake | rst;
  end

  always_ff @(posedge clk) begin
    solve_enable <= solve_wake | rst;
  end

  // Root clock gates
  logic clk_act;
  logic clk_cap;
  logic clk_corr;
  logic clk_solve;

  dpd_clock_gate u_gate_act (
    .clk         (clk),
    .enable      (act_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_act)
  );

  dpd_clock_gate u_gate_cap (
    .clk         (clk),
    .enable      (cap_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_cap)
  );

  dpd_clock_gate u_gate_corr (
    .clk         (clk),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_corr)
  );

  dpd_clock_gate u_gate_solve (
    .clk         (clk),
    .enable      (solve_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_solve)
  );

  // Register file fields
  logic                 bypass;
  logic [7:0]           capture_offset;
  logic [15:0]          gap_limit;
  logic [15:0]          capture_timeout;
  logic [31:0]          energy_floor;
  logic [31:0]          load_ratio;
  logic [18*32-1:0]     coefficients;
  logic                 update_command;
  logic                 build_command;
  logic                 swap_command;

  // Update control outputs
  logic        capture_start;
  logic        stream_start;
  logic [5:0]  stream_passes;
  logic        corr_start;
  logic        solve_start;
  logic        build_start;
  logic        solve_owns_memory;
  logic        busy;
  logic [2:0]  phase;
  logic [2:0]  update_error;
  logic [16:0] update_cycles;
  logic        coefficients_locked;

  // Unit results
  logic        capture_done;
  logic        capture_error;
  logic [2:0]  capture_error_code;
  logic        stream_done;
  logic        corr_done;
  logic        solve_done;
  logic        solve_error;
  logic [2:0]  solve_error_code;
  logic        active_bank;
  logic        swap_armed;
  logic [7:0]  saturated_count;

  // Table write path, stage W0 from the builder
  logic        w0_write;
  logic        w0_end;
  logic [1:0]  w0_tap;
  logic        w0_bank;
  logic [5:0]  w0_addr;
  logic [27:0] w0_data;

  // Stages W1 and W2 across the core
  // They run on the actuator's gated clock, which the builder's table_busy
  // holds open from the start of a build until its end marker has passed.
  logic        w1_write;
  logic        w1_end;
  logic [1:0]  w1_tap;
  logic        w1_bank;
  logic [5:0]  w1_addr;
  logic [27:0] w1_data;
  logic        w2_write;
  logic        w2_end;
  logic [1:0]  w2_tap;
  logic        w2_bank;
  logic [5:0]  w2_addr;
  logic [27:0] w2_data;

  always_ff @(posedge clk_act) begin
    if (rst) begin
      w1_write <= 1'b0;
      w1_end <= 1'b0;
      w2_write <= 1'b0;
      w2_end <= 1'b0;
    end else begin
      w1_write <= w0_write;
      w1_end <= w0_end;
      w2_write <= w1_write;
      w2_end <= w1_end;
    end
  end

  always_ff @(posedge clk_act) begin
    w1_tap <= w0_tap;
    w1_bank <= w0_bank;
    w1_addr <= w0_addr;
    w1_data <= w0_data;
    w2_tap <= w1_tap;
    w2_bank <= w1_bank;
    w2_addr <= w1_addr;
    w2_data <= w1_data;
  end

  // Actuator
  logic swap_arming;

  dpd_actuator u_act (
    .clk               (clk),
    .clk_act           (clk_act),
    .rst               (rst),
    .tx_in_valid       (tx_in_valid),
    .tx_in_frame       (tx_in_frame),
    .tx_in_i           (tx_in_i),
    .tx_in_q           (tx_in_q),
    .tx_out_valid      (tx_out_valid),
    .tx_out_frame      (tx_out_frame),
    .tx_out_i          (tx_out_i),
    .tx_out_q          (tx_out_q),
    .bypass            (bypass),
    .table_write       (w2_write),
    .table_write_end   (w2_end),
    .table_write_tap   (w2_tap),
    .table_write_bank  (w2_bank),
    .table_write_addr  (w2_addr),
    .table_write_data  (w2_data),
    .swap_arming       (swap_arming),
    .swap_disarm       (build_start),
    .swap_command      (swap_command),
    .act_wake          (act_wake),
    .active_bank       (active_bank),
    .swap_armed        (swap_armed)
  );

  // Capture
  logic        stream_valid;
  logic        stream_last;
  logic [13:0] stream_x_i;
  logic [13:0] stream_x_q;
  logic [11:0] stream_y_i;
  logic [11:0] stream_y_q;

  dpd_capture u_cap (
    .clk_cap            (clk_cap),
    .rst                (rst),
    .capture_start      (capture_start),
    .capture_offset     (capture_offset),
    .gap_limit          (gap_limit),
    .capture_timeout    (capture_timeout),
    .tx_out_valid       (tx_out_valid),
    .tx_out_i           (tx_out_i),
    .tx_out_q           (tx_out_q),
    .fb_in_valid        (fb_in_valid),
    .fb_in_i            (fb_in_i),
    .fb_in_q            (fb_in_q),
    .stream_start       (stream_start),
    .stream_passes      (stream_passes),
    .capture_done       (capture_done),
    .capture_error      (capture_error),
    .capture_error_code (capture_error_code),
    .stream_valid       (stream_valid),
    .stream_last        (stream_last),
    .stream_x_i         (stream_x_i),
    .stream_x_q         (stream_x_q),
    .stream_y_i         (stream_y_i),
    .stream_y_q         (stream_y_q),
    .stream_done        (stream_done)
  );

  // Basis terms
  logic                basis_valid;
  logic                basis_row;
  logic                basis_last;
  logic [9*18-1:0]     basis_i;
  logic [9*18-1:0]     basis_q;
  logic [17:0]         target_i;
  logic [17:0]         target_q;

  dpd_basis u_basis (
    .clk_corr     (clk_corr),
    .rst          (rst),
    .stream_valid (stream_valid),
    .stream_last  (stream_last),
    .stream_x_i   (stream_x_i),
    .stream_x_q   (stream_x_q),
    .stream_y_i   (stream_y_i),
    .stream_y_q   (stream_y_q),
    .basis_valid  (basis_valid),
    .basis_row    (basis_row),
    .basis_last   (basis_last),
    .basis_i      (basis_i),
    .basis_q      (basis_q),
    .target_i     (target_i),
    .target_q     (target_q)
  );

  // Correlation lanes
  logic        corr_mem_write;
  logic [6:0]  corr_mem_addr;
  logic [63:0] corr_mem_data;

  dpd_corr #(
    .CORR_LANES (CORR_LANES)
  ) u_corr (
    .clk_corr       (clk_corr),
    .rst            (rst),
    .corr_start     (corr_start),
    .basis_valid    (basis_valid),
    .basis_row      (basis_row),
    .basis_last     (basis_last),
    .basis_i        (basis_i),
    .basis_q        (basis_q),
    .target_i       (target_i),
    .target_q       (target_q),
    .corr_mem_write (corr_mem_write),
    .corr_mem_addr  (corr_mem_addr),
    .corr_mem_data  (corr_mem_data),
    .corr_done      (corr_done)
  );

  // Correlation memory and its port select
  logic        solve_mem_enable;
  logic        solve_mem_write;
  logic [6:0]  solve_mem_addr;
  logic [63:0] solve_mem_data;
  logic        corr_mem_enable;
  logic        corr_mem_we;
  logic [6:0]  corr_mem_address;
  logic [63:0] corr_mem_wdata;
  logic [63:0] corr_mem_rdata;

  assign corr_mem_enable = solve_owns_memory ? solve_mem_enable : corr_mem_write;
  assign corr_mem_we = solve_owns_memory ? solve_mem_write : corr_mem_write;
  assign corr_mem_address = solve_owns_memory ? solve_mem_addr : corr_mem_addr;
  assign corr_mem_wdata = solve_owns_memory ? solve_mem_data : corr_mem_data;

  dpd_sram_128x64 u_corr_mem (
    .clk        (clk),
    .enable     (corr_mem_enable),
    .write      (corr_mem_we),
    .addr       (corr_mem_address),
    .write_data (corr_mem_wdata),
    .read_data  (corr_mem_rdata)
  );

  // Solver
  logic        coefficient_write;
  logic [4:0]  coefficient_index;
  logic [31:0] coefficient_data;

  dpd_solver u_solve (
    .clk_solve          (clk_solve),
    .rst                (rst),
    .solve_start        (solve_start),
    .energy_floor       (energy_floor),
    .load_ratio         (load_ratio),
    .corr_mem_rdata     (corr_mem_rdata),
    .solve_mem_enable   (solve_mem_enable),
    .solve_mem_write    (solve_mem_write),
    .solve_mem_addr     (solve_mem_addr),
    .solve_mem_data     (solve_mem_data),
    .solve_done         (solve_done),
    .solve_error        (solve_error),
    .solve_error_code   (solve_error_code),
    .coefficient_write  (coefficient_write),
    .coefficient_index  (coefficient_index),
    .coefficient_data   (coefficient_data)
  );

  // Table builder
  dpd_table_builder u_build (
    .clk_solve          (clk_solve),
    .rst                (rst),
    .build_start        (build_start),
    .coefficients       (coefficients),
    .active_bank        (active_bank),
    .table_write        (w0_write),
    .table_write_end    (w0_end),
    .table_write_tap    (w0_tap),
    .table_write_bank   (w0_bank),
    .table_write_addr   (w0_addr),
    .table_write_data   (w0_data),
    .table_busy         (table_busy),
    .saturated_count    (saturated_count)
  );

  // Update control
  dpd_update_ctrl #(
    .CORR_LANES (CORR_LANES)
  ) u_seq (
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
    .error               (update_error),
    .update_cycles       (update_cycles),
    .coefficients_locked (coefficients_locked)
  );

  // Register access from the ring
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_unmapped;

  dpd_regs u_regs (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .access_unmapped     (access_unmapped),
    .busy                (busy),
    .phase               (phase),
    .error               (update_error),
    .swap_armed          (swap_armed),
    .active_bank         (active_bank),
    .saturated_count     (saturated_count),
    .update_cycles       (update_cycles),
    .coefficients_locked (coefficients_locked),
    .coefficient_write   (coefficient_write),
    .coefficient_index   (coefficient_index),
    .coefficient_data    (coefficient_data),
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

  // Ring node and clock crossing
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
    .clk                (clk),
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

endmodule
