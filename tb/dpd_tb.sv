// DPD top-level testbench
`timescale 1ns/1ps

module dpd_tb;
  import dpd_pkg::*;
  import dpd_tb_pkg::*;

  // Stimulus modes
  localparam int VALID_OFF = 0;
  localparam int VALID_RATE = 1;
  localparam int VALID_FULL = 2;
  localparam int VALID_RANDOM = 3;

  localparam int SOURCE_CASE = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_PROBE = 2;
  localparam int SOURCE_HIGH = 3;
  localparam int SOURCE_FULL_SCALE = 4;
  localparam int SOURCE_EDGE = 5;

  localparam int FRAME_NONE = 0;
  localparam int FRAME_PERIOD = 1;
  localparam int FRAME_EVERY = 2;

  localparam int FEEDBACK_OFF = 0;
  localparam int FEEDBACK_CASE = 1;
  localparam int FEEDBACK_ZERO = 2;
  localparam int FEEDBACK_RANDOM = 3;

  // 983.04 Msps out of 1,100 Mcycles
  localparam int RATE_STEP = 98304;
  localparam int RATE_MODULUS = 110000;
  localparam int RATE_WINDOW_PERIODS = 8;

  localparam int LATENCY = 9;
  localparam int RING_TIMEOUT = 400;
  localparam int UPDATE_LIMIT = 65000;
  localparam int RESET_CORE_CYCLES = 34;

  // Case file layout
  localparam int CASE_MAGIC = 32'h0d9d_0001;
  localparam int CASE_INITIAL = 16;
  localparam int CASE_UPDATES = 64;
  localparam int CASE_UPDATE_STRIDE = 32;
  localparam int CASE_SAMPLES = 256;

  // Ports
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
  logic fb_in_valid;
  logic [11:0] fb_in_i;
  logic [11:0] fb_in_q;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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
    .fb_in_valid(fb_in_valid),
    .fb_in_i(fb_in_i),
    .fb_in_q(fb_in_q),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reset pins, driven only from the clocked processes below
  logic core_reset_by_core;
  logic core_reset_by_ring;
  bit core_reset_core_request;
  bit core_reset_ring_request;
  bit ring_reset_request;

  assign core_rst_n = core_reset_by_core & core_reset_by_ring;

  // Clocks
  real core_period_ns;
  real core_high_ns;
  real ring_period_ns;

  initial begin
    core_period_ns = 0.909;
    ring_period_ns = 10.0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %0.3f ns", core_period_ns);
    end
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(core_period_ns - core_high_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // Start the ring clock out of phase with the core clock
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Time from a core reset release to the edge that first sees it
  // A release that coincides with an edge, or lands less than RELEASE_MARGIN_NS before one, is inside that
  // edge's setup window, where the interface lets the first sample move to the fourth edge.
  localparam real RELEASE_MARGIN_NS = 0.1;

  function automatic real release_margin_ns(real release_ns);
    real phase;
    phase = release_ns - (core_period_ns - core_high_ns);
    phase = phase - core_period_ns * $floor(phase / core_period_ns);
    if (phase < 0.0005) begin
      return 0.0;
    end
    return core_period_ns - phase;
  endfunction

  // Check every core reset release against the setup window
  // A release by the core clock's own process lands just after the edge that drove it, a whole period clear.
  real core_side_release_ns;

  always @(posedge core_rst_n) begin
    if ($realtime > 0.0 && $realtime != core_side_release_ns && release_margin_ns($realtime) < RELEASE_MARGIN_NS) begin
      fail($sformatf("bench: core_rst_n released %0.3f ns before a core_clk edge, inside its setup window",
                     release_margin_ns($realtime)));
    end
  end

  // Case data
  logic [31:0] case_words [0:16383];
  int case_tx_count;
  int case_fb_count;
  int case_resume;
  int case_segment;
  int case_feedback_delay;
  int case_update_count;
  int case_frame_period;

  // Read a field of one update
  function automatic int case_update_word(int update, int field);
    return int'(case_words[CASE_UPDATES + CASE_UPDATE_STRIDE * update + field]);
  endfunction

  // Core-side state
  longint cycle;
  bit core_reset_seen;
  bit core_checks_on;
  longint reset_fall_edge;
  longint reset_rise_edge;

  // Transmit stimulus
  int valid_mode;
  int valid_percent;
  int source_mode;
  int frame_mode;
  int frame_period;
  bit frames_allowed;
  longint samples_left;
  longint source_index;
  longint probe_base;
  bit drive_in_reset;
  int rate_phase;

  // Transmit reference
  logic [27:0] table_entries [2][3][64];
  bit table_known [2];
  int ref_bank;
  bit ref_armed;
  bit ref_bypass;
  int ref_error;
  logic [27:0] history [2];
  bit dual_bank;
  bit dual_switched;
  longint dual_switch_index;
  int dual_ambiguous;
  int swaps_seen;
  bit probe_seen [3][64];

  typedef struct {
    longint input_edge;
    longint index;
    logic [27:0] sample;
    logic [27:0] expected;
    logic [27:0] alternate;
    bit dual;
    bit frame;
    int probe_tap;
    int probe_bin;
  } expectation_t;

  expectation_t expected_outputs [$];

  // Output statistics
  longint outputs_seen;
  int latency_max;
  int latency_min;
  int saturated_outputs;
  int output_errors;

  // Feedback stimulus
  int feedback_mode;
  bit feedback_in_reset;
  int feedback_delay;
  longint feedback_stop_index;
  longint feedback_due [$];
  longint feedback_index [$];
  longint feedback_sent;

  // Ring-side state
  longint ring_cycle;
  bit ring_reset_seen;
  bit ring_checks_on;
  longint ring_fall_edge;
  longint ring_rise_edge;

  typedef struct {
    bit valid;
    logic [7:0] data;
  } ring_slot_t;

  ring_slot_t ring_send_queue [$];
  real last_sent_ns;
  logic [7:0] ring_received [$];
  longint ring_received_edge [$];
  logic [7:0] ring_sent [$];
  longint ring_sent_edge [$];

  // Bookkeeping
  int error_count;
  string test_name;
  int seed;
  int last_update_cycles;
  int error_print_limit;

  // Probes of the macros and clock gates
  // The bench sees the design only through probes bound to the macro models and the clock-gate cell. Each
  // edge of core_clk is judged at the falling edge after it, from the probes' records of that edge.
  localparam int TABLE_ENTRIES = 192;
  localparam int TABLE_TAPS = 3;
  localparam int HISTORY = 16;
  localparam logic [6:0] CORR_LAST_WORD = 7'd107;
  localparam int SCHEDULE_WORDS = 1024;
  localparam int SCHEDULE_SOLVED = 0;
  localparam int SCHEDULE_FLOOR = 1;
  localparam int SCHEDULE_PIVOT = 2;

  // Edges counted from the one that raises the pulse ending a unit's work
  localparam int GATE_LAST_EDGE = 3;
  localparam int ACT_LAST_EDGE_AFTER_WRITE = 2;
  localparam int ACT_LAST_EDGE_AFTER_SAMPLE = 9;

  realtime core_edge_ns;
  bit probes_checked;
  bit gate_visible [4];
  bit pin_valid_history [HISTORY];
  bit taken_history [HISTORY];
  longint table_reads_due [$];
  longint table_edges_checked;
  longint gate_edges_checked [4];

  // Unit windows
  bit build_window;
  int build_writes;
  longint build_last_write;
  bit cap_quiet;
  bit corr_quiet;
  bit solve_quiet;
  longint corr_end_edge;
  longint corr_end_count;
  longint command_queued_cycle;
  logic [6:0] corr_previous_addr;
  bit corr_previous_write;

  // Solver trace and the model's schedules
  logic [31:0] schedule_words [0:11*SCHEDULE_WORDS-1];
  bit solver_trace_on;
  longint solver_trace_edges [$];
  logic [7:0] solver_trace_accesses [$];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR [%0.3f ns, core cycle %0d] %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void say(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Reset the transmit reference
  task automatic reset_reference();
    ref_bank = 0;
    ref_armed = 0;
    ref_bypass = 1;
    ref_error = 0;
    history[0] = '0;
    history[1] = '0;
    dual_bank = 0;
  endtask

  // Pick a probe sample of one bin
  function automatic logic [27:0] probe_sample(int bin, int turn);
    real radius;
    real angle;
    int value_i;
    int value_q;
    logic [27:0] sample;
    radius = (real'(bin) + 0.75) * 128.0;
    angle = 0.37 * real'(bin) + 1.3 * real'(turn);
    for (int attempt = 0; attempt < 8; attempt++) begin
      value_i = $rtoi(radius * $cos(angle));
      value_q = $rtoi(radius * $sin(angle));
      sample = {value_q[13:0], value_i[13:0]};
      if (magnitude_bin(sample) == bin) begin
        return sample;
      end
      radius = radius - 8.0;
    end
    return sample;
  endfunction

  // Pick a sample whose I^2 + Q^2 lies within 16 of a bin threshold j^2 * 2^14
  function automatic logic [27:0] edge_sample();
    longint threshold;
    longint part_i;
    longint part_q;
    longint distance;
    int bin;
    logic [13:0] field_i;
    logic [13:0] field_q;
    part_i = 0;
    part_q = 0;
    for (int attempt = 0; attempt < 20000; attempt++) begin
      bin = 1 + int'($urandom_range(62));
      threshold = longint'(bin) * longint'(bin) * 64'sd16384;
      part_i = longint'($urandom_range(bin * 128));
      part_q = longint'($floor($sqrt(real'(threshold - part_i * part_i))));
      part_q = part_q + longint'($urandom_range(1));
      distance = part_i * part_i + part_q * part_q - threshold;
      if (distance >= -16 && distance < 16 && part_q <= 8191) begin
        break;
      end
    end
    if ($urandom_range(1) == 1) begin
      part_i = -part_i;
    end
    if ($urandom_range(1) == 1) begin
      part_q = -part_q;
    end
    field_i = part_i[13:0];
    field_q = part_q[13:0];
    return ($urandom_range(1) == 1) ? {field_i, field_q} : {field_q, field_i};
  endfunction

  // Draw the next transmit sample
  function automatic logic [27:0] next_sample();
    int offset;
    int pick;
    logic [13:0] part_i;
    logic [13:0] part_q;
    case (source_mode)
      SOURCE_CASE: begin
        return case_words[CASE_SAMPLES + int'(source_index % longint'(case_tx_count))][27:0];
      end
      SOURCE_PROBE: begin
        offset = int'((source_index - probe_base) % 192);
        if (offset % 3 != 0) begin
          return '0;
        end
        return probe_sample(offset / 3, int'((source_index - probe_base) / 192));
      end
      SOURCE_HIGH: begin
        return probe_sample(56 + int'($urandom_range(7)), int'($urandom_range(15)));
      end
      SOURCE_EDGE: begin
        return edge_sample();
      end
      SOURCE_FULL_SCALE: begin
        pick = int'($urandom_range(3));
        part_i = (pick == 0) ? 14'h1fff : (pick == 1) ? 14'h2000 : 14'($urandom);
        pick = int'($urandom_range(3));
        part_q = (pick == 0) ? 14'h1fff : (pick == 1) ? 14'h2000 : 14'($urandom);
        return {part_q, part_i};
      end
      default: begin
        return 28'($urandom);
      end
    endcase
  endfunction

  // Compute one expected output
  function automatic logic [27:0] reference_output(logic [27:0] sample, int bank);
    logic [28*3-1:0] samples;
    logic [28*3-1:0] gains;
    if (ref_bypass) begin
      return sample;
    end
    if (!table_known[bank]) begin
      fail($sformatf("bench: output expected from bank %0d, whose contents the bench does not know", bank));
    end
    samples = {history[1], history[0], sample};
    gains = {table_entries[bank][2][magnitude_bin(history[1])],
             table_entries[bank][1][magnitude_bin(history[0])],
             table_entries[bank][0][magnitude_bin(sample)]};
    return predistort(samples, gains);
  endfunction

  // Accept one sample into the reference
  task automatic accept_sample(logic [27:0] sample, bit frame, longint input_edge);
    expectation_t entry;
    if (frame && ref_armed) begin
      ref_bank = ref_bank ^ 1;
      ref_armed = 0;
      swaps_seen++;
    end
    entry.input_edge = input_edge;
    entry.index = source_index;
    entry.sample = sample;
    entry.frame = frame;
    entry.expected = reference_output(sample, ref_bank);
    entry.dual = dual_bank;
    entry.alternate = dual_bank ? reference_output(sample, ref_bank ^ 1) : entry.expected;
    entry.probe_tap = -1;
    entry.probe_bin = 0;
    if (sample != 0 && history[0] == 0 && history[1] == 0) begin
      entry.probe_tap = 0;
      entry.probe_bin = magnitude_bin(sample);
    end else if (sample == 0 && history[0] != 0 && history[1] == 0) begin
      entry.probe_tap = 1;
      entry.probe_bin = magnitude_bin(history[0]);
    end else if (sample == 0 && history[0] == 0 && history[1] != 0) begin
      entry.probe_tap = 2;
      entry.probe_bin = magnitude_bin(history[1]);
    end
    history[1] = history[0];
    history[0] = sample;
    expected_outputs.push_back(entry);
  endtask

  // Drive the transmit port
  task automatic drive_transmit(bit reset_low);
    bit valid;
    bit frame;
    bit accepting;
    logic [27:0] sample;
    valid = 0;
    case (valid_mode)
      VALID_RATE: begin
        rate_phase += RATE_STEP;
        if (rate_phase >= RATE_MODULUS) begin
          rate_phase -= RATE_MODULUS;
          valid = 1;
        end
      end
      VALID_FULL: begin
        valid = 1;
      end
      VALID_RANDOM: begin
        valid = int'($urandom_range(99)) < valid_percent;
      end
      default: begin
        valid = 0;
      end
    endcase
    if (samples_left == 0) begin
      valid = 0;
    end

    // Drop samples in reset and at the first two edges after it
    // A value driven here reaches the pins for the next edge, and reset_rise_edge is the first edge after the
    // release, so the sample at the third edge is driven one cycle after reset_rise_edge.
    accepting = !reset_low && !core_reset_seen && cycle >= reset_rise_edge + 1;
    if (!accepting && !drive_in_reset) begin
      valid = 0;
    end

    pin_valid_history[history_slot(cycle)] = valid;
    taken_history[history_slot(cycle + 1)] = valid && accepting;
    frame = 0;
    sample = 28'($urandom);
    if (valid && accepting) begin
      table_reads_due.push_back(cycle + 1 + 3);
      sample = next_sample();
      case (frame_mode)
        FRAME_PERIOD: frame = frames_allowed && (source_index % longint'(frame_period) == 0);
        FRAME_EVERY: frame = frames_allowed;
        default: frame = 0;
      endcase
      accept_sample(sample, frame, cycle + 1);
      source_index++;
      if (samples_left > 0) begin
        samples_left--;
      end
    end else if (valid) begin
      frame = 1'($urandom);
    end else begin
      frame = 1'($urandom);
    end

    tx_in_valid <= valid;
    tx_in_frame <= frame;
    tx_in_i <= sample[13:0];
    tx_in_q <= sample[27:14];
  endtask

  // Check the transmit output
  task automatic check_transmit_output();
    expectation_t entry;
    logic [27:0] seen;
    int latency;
    if (!core_checks_on || cycle <= reset_fall_edge + 6) begin
      return;
    end
    if ($isunknown(tx_out_valid)) begin
      fail("tx_out_valid is unknown");
    end
    if (!core_reset_seen && cycle > reset_rise_edge && $isunknown(tx_out_frame)) begin
      fail("tx_out_frame is unknown after reset");
    end

    while (expected_outputs.size() > 0 && expected_outputs[0].input_edge + LATENCY + 2 < cycle) begin
      entry = expected_outputs.pop_front();
      fail($sformatf("missing output of sample %0d accepted at cycle %0d", entry.index, entry.input_edge));
      output_errors++;
    end

    if (tx_out_valid !== 1'b1) begin
      return;
    end
    seen = {tx_out_q, tx_out_i};
    if (expected_outputs.size() == 0 || expected_outputs[0].input_edge >= cycle) begin
      fail($sformatf("unexpected output %h", seen));
      output_errors++;
      return;
    end
    entry = expected_outputs.pop_front();
    latency = int'(cycle - entry.input_edge);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency != LATENCY) begin
      fail($sformatf("sample %0d left after %0d cycles", entry.index, latency));
      output_errors++;
    end
    if (tx_out_frame !== entry.frame) begin
      fail($sformatf("sample %0d: tx_out_frame %b, expected %b", entry.index, tx_out_frame, entry.frame));
      output_errors++;
    end

    if (entry.dual && !dual_switched) begin
      if (seen === entry.expected) begin
        // still the old bank
      end else if (seen === entry.alternate) begin
        dual_switched = 1;
        dual_switch_index = entry.index;
      end else begin
        fail($sformatf("sample %0d (in %h): output %h matches neither bank (%h, %h)",
                       entry.index, entry.sample, seen, entry.expected, entry.alternate));
        output_errors++;
      end
    end else if (entry.dual) begin
      if (seen !== entry.alternate) begin
        fail($sformatf("sample %0d (in %h): output %h after the swap, expected %h",
                       entry.index, entry.sample, seen, entry.alternate));
        output_errors++;
      end else if (entry.probe_tap >= 0 && entry.expected != entry.alternate) begin
        probe_seen[entry.probe_tap][entry.probe_bin] = 1;
      end else if (entry.probe_tap >= 0) begin
        dual_ambiguous++;
      end
    end else if (seen !== entry.expected) begin
      fail($sformatf("sample %0d (in %h, bank %0d, bypass %0d): output %h, expected %h",
                     entry.index, entry.sample, ref_bank, ref_bypass, seen, entry.expected));
      output_errors++;
    end

    outputs_seen++;
    if (seen[13:0] == 14'h1fff || seen[13:0] == 14'h2000 || seen[27:14] == 14'h1fff || seen[27:14] == 14'h2000) begin
      saturated_outputs++;
    end
    if (feedback_mode != FEEDBACK_OFF) begin
      feedback_due.push_back(cycle + feedback_delay);
      feedback_index.push_back(entry.index);
    end
  endtask

  // Drive the feedback port
  task automatic drive_feedback();
    bit valid;
    longint index;
    logic [23:0] sample;
    valid = 0;
    sample = 24'($urandom);

    // Drive valid feedback through a core reset on request
    if (feedback_in_reset && (core_reset_seen || cycle <= reset_rise_edge + 3)) begin
      fb_in_valid <= 1'b1;
      fb_in_i <= sample[11:0];
      fb_in_q <= sample[23:12];
      return;
    end
    while (feedback_due.size() > 0 && feedback_due[0] <= cycle) begin
      void'(feedback_due.pop_front());
      void'(feedback_index.pop_front());
    end
    if (feedback_due.size() > 0 && feedback_due[0] == cycle + 1) begin
      void'(feedback_due.pop_front());
      index = feedback_index.pop_front();
      valid = index < feedback_stop_index;
      case (feedback_mode)
        FEEDBACK_CASE: begin
          sample = '0;
          for (int update = 0; update < case_update_count; update++) begin
            if (index >= longint'(case_update_word(update, 2))
                && index < longint'(case_update_word(update, 2) + case_update_word(update, 5))) begin
              sample = case_words[case_update_word(update, 4) + int'(index) - case_update_word(update, 2)][23:0];
            end
          end
        end
        FEEDBACK_ZERO: sample = '0;
        default: sample = 24'($urandom);
      endcase
      if (valid) begin
        feedback_sent++;
      end
    end
    fb_in_valid <= valid;
    fb_in_i <= sample[11:0];
    fb_in_q <= sample[23:12];
  endtask

  // Core clock process
  always @(posedge core_clk) begin : core_side
    bit reset_low;
    cycle = cycle + 1;
    core_edge_ns = $realtime;
    if (core_reset_core_request && !core_reset_by_core) begin
      core_side_release_ns = $realtime;
    end
    core_reset_by_core <= core_reset_core_request;
    reset_low = (core_rst_n !== 1'b1);
    if (reset_low && !core_reset_seen) begin
      core_reset_seen = 1;
      core_checks_on = 1;
      reset_fall_edge = cycle;
      expected_outputs.delete();
      feedback_due.delete();
      feedback_index.delete();
      reset_reference();
      reset_probe_state();
    end
    if (!reset_low && core_reset_seen) begin
      core_reset_seen = 0;
      reset_rise_edge = cycle;
    end
    check_transmit_output();
    drive_feedback();
    drive_transmit(reset_low);
  end

  // Ring clock process
  always @(posedge ring_clk) begin : ring_side
    bit reset_low;
    bit quiet;
    ring_slot_t slot;
    ring_cycle = ring_cycle + 1;
    core_reset_by_ring <= core_reset_ring_request;
    ring_rst_n <= ring_reset_request;
    reset_low = (ring_rst_n !== 1'b1);
    if (reset_low && !ring_reset_seen) begin
      ring_reset_seen = 1;
      ring_checks_on = 1;
      ring_fall_edge = ring_cycle;
      ring_received.delete();
      ring_received_edge.delete();
    end
    if (!reset_low && ring_reset_seen) begin
      ring_reset_seen = 0;
      ring_rise_edge = ring_cycle;
    end

    // Watch the ring output
    if (ring_checks_on && ring_cycle > ring_fall_edge) begin
      quiet = ring_reset_seen || ring_cycle <= ring_rise_edge + 2;
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid && quiet) begin
        fail("ring_out_valid high during the ring reset");
      end else if (ring_out_valid) begin
        ring_received.push_back(ring_out_data);
        ring_received_edge.push_back(ring_cycle);
      end
    end

    // Send the next byte
    slot.valid = 0;
    slot.data = 8'($urandom);
    if (ring_send_queue.size() > 0) begin
      slot = ring_send_queue.pop_front();
    end
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.valid ? slot.data : 8'($urandom);
    if (slot.valid) begin
      last_sent_ns = $realtime;
      ring_sent.push_back(slot.data);
      ring_sent_edge.push_back(ring_cycle + 1);
    end
  end

  // Queue one ring frame
  task automatic queue_ring_frame(logic [7:0] bytes [6]);
    ring_slot_t slot;
    note_command_frame(bytes);
    for (int position = 0; position < 6; position++) begin
      slot.valid = 1;
      slot.data = bytes[position];
      ring_send_queue.push_back(slot);
    end
  endtask

  // Queue a frame with an idle cycle after its first bytes
  task automatic queue_cut_frame(logic [7:0] bytes [6], int cut);
    ring_slot_t slot;
    note_command_frame(bytes);
    for (int position = 0; position < 6; position++) begin
      if (position == cut) begin
        slot.valid = 0;
        slot.data = '0;
        ring_send_queue.push_back(slot);
      end
      slot.valid = 1;
      slot.data = bytes[position];
      ring_send_queue.push_back(slot);
    end
  endtask

  // Expect no ring output for a while
  task automatic expect_silence(int cycles, string what);
    repeat (cycles) @(posedge ring_clk);
    if (ring_received.size() != 0) begin
      fail($sformatf("%s: %0d ring bytes came out", what, ring_received.size()));
      ring_received.delete();
      ring_received_edge.delete();
    end
  endtask

  task automatic wait_ring_sent();
    while (ring_send_queue.size() > 0) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
  endtask

  // Ring host
  // One process makes every access and its checks, so their code exists once however many places ask.
  localparam int HOST_RAW = 0;
  localparam int HOST_READ = 1;
  localparam int HOST_WRITE = 2;
  localparam int HOST_EXPECT = 3;
  int host_operation;
  logic [31:0] host_expected;
  string host_what;
  bit host_pending;
  real host_done_ns;
  bit host_write;
  logic [7:0] host_address;
  logic [31:0] host_data;
  int host_status;
  logic [31:0] host_read_data;
  bit host_answered;
  event host_start;

  initial begin : ring_host
    logic [7:0] request [6];
    logic [7:0] response [6];
    int waited;
    longint request_cycle;
    forever begin
      @(host_start);
      host_write = (host_operation == HOST_WRITE) ? 1'b1 : (host_operation == HOST_RAW) ? host_write : 1'b0;
      request[0] = {1'b0, host_write, 6'd0};
      request[1] = host_address;
      request[2] = host_data[7:0];
      request[3] = host_data[15:8];
      request[4] = host_data[23:16];
      request[5] = host_data[31:24];
      if (ring_received.size() != 0) begin
        fail($sformatf("%0d stray ring bytes before an access", ring_received.size()));
        ring_received.delete();
        ring_received_edge.delete();
      end
      request_cycle = cycle;
      queue_ring_frame(request);
      host_answered = 0;
      host_status = -1;
      host_read_data = '0;
      waited = 0;
      while (ring_received.size() < 6 && waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_received.size() >= 6) begin
        @(posedge ring_clk);
        for (int position = 0; position < 6; position++) begin
          response[position] = ring_received[position];
          if (ring_received_edge[position] != ring_received_edge[0] + position) begin
            fail("response bytes not consecutive");
          end
        end
        if (ring_received.size() != 6) begin
          fail($sformatf("%0d ring bytes where a response of 6 was expected", ring_received.size()));
        end
        ring_received.delete();
        ring_received_edge.delete();
        host_answered = 1;
        host_status = int'(response[0][5:0]);
        host_read_data = {response[5], response[4], response[3], response[2]};
        if (response[0][7] !== 1'b1 || response[0][6] !== host_write) begin
          fail($sformatf("response header %h to a %s", response[0], host_write ? "write" : "read"));
        end
        if (response[1] !== host_address) begin
          fail($sformatf("response address %h, expected %h", response[1], host_address));
        end
        if (host_write && host_read_data !== host_data) begin
          fail($sformatf("write response to %h carries %h, written %h", host_address, host_read_data, host_data));
        end
        if (host_status == 2 && !host_write && host_read_data !== 0) begin
          fail($sformatf("unmapped read of %h returned %h", host_address, host_read_data));
        end
      end

      // Register-level checks
      if (host_operation != HOST_RAW && !host_answered) begin
        fail($sformatf("no response to the %s of %h", host_write ? "write" : "read", host_address));
      end else if (host_operation != HOST_RAW && host_status != 0) begin
        fail($sformatf("%s of %h answered with status %0d", host_write ? "write" : "read", host_address,
                       host_status));
      end else if (host_operation == HOST_EXPECT && host_read_data !== host_expected) begin
        fail($sformatf("%s: register %h reads %h, expected %h", host_what, host_address, host_read_data,
                       host_expected));
      end
      if (host_answered && host_status == 0 && !host_write && host_address == ADDR_STATUS
          && host_read_data[0] === 1'b0) begin
        note_status_idle(request_cycle);
      end
      host_done_ns = $realtime;
      host_pending = 0;
    end
  end

  // Probe checks
  // The probes bind to the macro models and the gate cell, so they stand in a
  // bench of their own, built with DPD_TB_PROBES.
`ifdef DPD_TB_PROBES
  function automatic string gate_label(int gate);
    return {"clk_", dpd_tb_probe_pkg::gate_names[gate].substr(7, dpd_tb_probe_pkg::gate_names[gate].len() - 1)};
  endfunction
`endif

  // Find the probes once the design has come up
  task automatic check_probes_bound();
`ifdef DPD_TB_PROBES
    int found;
    found = 0;
    for (int gate = 0; gate < 4; gate++) begin
      gate_visible[gate] = dpd_tb_probe_pkg::gate_cells[gate] == 1;
      if (dpd_tb_probe_pkg::gate_cells[gate] > 1) begin
        fail($sformatf("probes: %0d gate cells named %s", dpd_tb_probe_pkg::gate_cells[gate],
                       dpd_tb_probe_pkg::gate_names[gate]));
      end
      found += int'(gate_visible[gate]);
    end
    if (dpd_tb_probe_pkg::table_macros != 2 * TABLE_TAPS || dpd_tb_probe_pkg::capture_macros != 4
        || dpd_tb_probe_pkg::corr_macros != 1) begin
      fail($sformatf("probes: %0d table, %0d capture and %0d correlation macros, expected 6, 4 and 1",
                     dpd_tb_probe_pkg::table_macros, dpd_tb_probe_pkg::capture_macros,
                     dpd_tb_probe_pkg::corr_macros));
    end
    // A netlist may keep some root gates in this cell, or none, as when it is flattened
    if (found == 4) begin
      say($sformatf("probes: 4 root gate cells, %0d other gate cells, 11 macros",
                    dpd_tb_probe_pkg::other_gate_cells));
    end else begin
      say($sformatf("probes: %0d of the 4 root gates in the cell, so clk_act and clk_cap are judged at their macros where their cell is missing, and clk_corr and clk_solve only at their cells",
                    found));
    end
    probes_checked = 1;
`else
    say("probes: not compiled in, so the gates, tables and solver schedule are judged in the probe bench only");
`endif
  endtask

  function automatic void open_build_window();
    if (!build_window) begin
      build_window = 1;
      build_writes = 0;
    end
  endfunction

  function automatic int history_slot(longint edge_index);
    return int'(((edge_index % HISTORY) + HISTORY) % HISTORY);
  endfunction

  // Note a command that may start an update or a build
  function automatic void note_command_frame(logic [7:0] bytes [6]);
    if (bytes[0][7] == 1'b0 && bytes[0][6] == 1'b1 && bytes[1] == ADDR_COMMAND && bytes[2][1:0] != 2'b00) begin
      command_queued_cycle = cycle;
      if (bytes[2][0]) begin
        cap_quiet = 0;
        corr_quiet = 0;
      end
      if (bytes[2][1]) begin
        solve_quiet = 0;
        open_build_window();
      end
    end
  endfunction

  // Close every unit's window once STATUS shows no update or build
  function automatic void note_status_idle(longint request_cycle);
    if (command_queued_cycle < request_cycle) begin
      cap_quiet = 1;
      corr_quiet = 1;
      solve_quiet = 1;
      build_window = 0;
    end
  endfunction

  function automatic void reset_probe_state();
    table_reads_due.delete();
    for (int index = 0; index < HISTORY; index++) begin
      pin_valid_history[index] = 0;
      taken_history[index] = 0;
    end
    solver_trace_on = 0;
    build_window = 0;
    if (ring_send_queue.size() == 0 && !host_pending) begin
      cap_quiet = 1;
      corr_quiet = 1;
      solve_quiet = 1;
    end
  endfunction

`ifdef DPD_TB_PROBES
  // Judge one core_clk edge
  always @(negedge core_clk) begin : probe_side
    longint edge_index;
    bit open [4];
    bit known [4];
    bit table_edge;
    bit capture_edge;
    bit corr_edge;
    bit wake;
    int reads;
    int expected_reads;
    edge_index = cycle;
    table_edge = dpd_tb_probe_pkg::table_edge_ns == core_edge_ns;
    capture_edge = dpd_tb_probe_pkg::capture_edge_ns == core_edge_ns;
    corr_edge = dpd_tb_probe_pkg::corr_edge_ns == core_edge_ns;
    if (probes_checked && core_checks_on && !core_reset_seen && edge_index >= reset_rise_edge + 3) begin
      for (int gate = 0; gate < 4; gate++) begin
        known[gate] = gate_visible[gate] && dpd_tb_probe_pkg::gate_edge_ns[gate] == core_edge_ns;
        open[gate] = known[gate] && dpd_tb_probe_pkg::gate_enable[gate];
      end
      if (gate_visible[0] && !known[0]) begin
        fail($sformatf("probes: no record of the gate cells at edge %0d", edge_index));
      end

      // The macros' clocks show the gates of clk_act and clk_cap
      if (known[0] && open[0] != table_edge) begin
        fail($sformatf("edge %0d: clk_act %s at the tables but its gate's enable is %0d", edge_index,
                       table_edge ? "runs" : "is stopped", open[0]));
      end
      if (known[1] && open[1] != capture_edge) begin
        fail($sformatf("edge %0d: clk_cap %s at the capture memories but its gate's enable is %0d",
                       edge_index, capture_edge ? "runs" : "is stopped", open[1]));
      end
      if (!gate_visible[0]) begin
        known[0] = 1;
        open[0] = table_edge;
      end
      if (!gate_visible[1]) begin
        known[1] = 1;
        open[1] = capture_edge;
      end

      // Correlation memory: the correlation's last write ends the capture's and the correlation's work
      if (corr_edge && dpd_tb_probe_pkg::corr_enable) begin
        if (solver_trace_on) begin
          solver_trace_edges.push_back(edge_index);
          solver_trace_accesses.push_back({dpd_tb_probe_pkg::corr_write, dpd_tb_probe_pkg::corr_addr});
        end
        if (dpd_tb_probe_pkg::corr_write && dpd_tb_probe_pkg::corr_addr == CORR_LAST_WORD
            && corr_previous_write && corr_previous_addr == CORR_LAST_WORD - 7'd1) begin
          corr_end_edge = edge_index;
          corr_end_count++;
          solver_trace_on = 1;
          solver_trace_edges.delete();
          solver_trace_accesses.delete();
          solve_quiet = 0;
          open_build_window();
        end
      end
      corr_previous_write = corr_edge && dpd_tb_probe_pkg::corr_enable && dpd_tb_probe_pkg::corr_write;
      corr_previous_addr = dpd_tb_probe_pkg::corr_addr;
      if (edge_index > corr_end_edge && edge_index <= corr_end_edge + GATE_LAST_EDGE) begin
        for (int gate = 1; gate <= 2; gate++) begin
          if (known[gate] && !open[gate]) begin
            fail($sformatf("%s stopped at edge %0d, %0d after the correlation's last write", gate_label(gate),
                           edge_index, edge_index - corr_end_edge));
          end
        end
      end
      if (edge_index == corr_end_edge + GATE_LAST_EDGE + 1) begin
        cap_quiet = 1;
        corr_quiet = 1;
      end

      // Gain tables: three reads for each sample, one write at a time, and nothing else
      reads = table_edge ? dpd_tb_probe_pkg::table_reads : 0;
      expected_reads = 0;
      while (table_reads_due.size() > 0 && table_reads_due[0] < edge_index) begin
        void'(table_reads_due.pop_front());
      end
      if (table_reads_due.size() > 0 && table_reads_due[0] == edge_index) begin
        void'(table_reads_due.pop_front());
        expected_reads = TABLE_TAPS;
      end
      if (reads != expected_reads) begin
        fail($sformatf("edge %0d: %0d table macros read, the sample stream needs %0d", edge_index, reads,
                       expected_reads));
      end
      if (table_edge && dpd_tb_probe_pkg::table_writes > 0) begin
        if (dpd_tb_probe_pkg::table_writes > 1) begin
          fail($sformatf("edge %0d: %0d table macros written at once", edge_index, dpd_tb_probe_pkg::table_writes));
        end
        if (!build_window) begin
          fail($sformatf("edge %0d: a table macro written outside a build", edge_index));
        end
        build_writes += dpd_tb_probe_pkg::table_writes;
        build_last_write = edge_index;
        if (build_writes > TABLE_ENTRIES) begin
          fail($sformatf("edge %0d: %0d table writes in one build", edge_index, build_writes));
        end
      end
      table_edges_checked++;

      // The build's end: clk_act up to the second edge after its last write, clk_solve up to the fourth
      if (build_window && build_writes == TABLE_ENTRIES) begin
        if (edge_index == build_last_write + ACT_LAST_EDGE_AFTER_WRITE && !open[0]) begin
          fail($sformatf("clk_act stopped at edge %0d, before the end marker left stage W3", edge_index));
        end
        if (edge_index == build_last_write + 1 + GATE_LAST_EDGE && known[3] && !open[3]) begin
          fail($sformatf("clk_solve stopped at edge %0d, before the build's end was seen", edge_index));
        end
        if (edge_index > build_last_write + ACT_LAST_EDGE_AFTER_WRITE) begin
          build_window = 0;
        end
      end
      if (!build_window && build_writes == TABLE_ENTRIES && edge_index > build_last_write + 1 + GATE_LAST_EDGE) begin
        solve_quiet = 1;
        build_writes = 0;
      end

      // Gates of idle units
      // A sample at the pin in cycle t - 2 or taken at edge t - 9 to t - 2 keeps clk_act running at edge t
      wake = pin_valid_history[history_slot(edge_index - 2)];
      for (int back = 2; back <= ACT_LAST_EDGE_AFTER_SAMPLE; back++) begin
        wake |= taken_history[history_slot(edge_index - back)];
      end
      if (wake && !open[0]) begin
        fail($sformatf("clk_act stopped at edge %0d with a sample in the pipeline", edge_index));
      end
      if (!wake && !build_window && open[0]) begin
        fail($sformatf("clk_act runs at edge %0d with no sample in the pipeline and no build", edge_index));
      end
      if (cap_quiet && known[1] && open[1]) begin
        fail($sformatf("clk_cap runs at edge %0d while the capture is idle", edge_index));
      end
      if (corr_quiet && known[2] && open[2]) begin
        fail($sformatf("clk_corr runs at edge %0d while the correlation is idle", edge_index));
      end
      if (solve_quiet && known[3] && open[3]) begin
        fail($sformatf("clk_solve runs at edge %0d while the solver and the builder are idle", edge_index));
      end
      for (int gate = 0; gate < 4; gate++) begin
        if (known[gate]) begin
          gate_edges_checked[gate]++;
        end
      end
    end
  end
`endif

  // Compare the solver's accesses since the correlation's end with the model's schedule
  task automatic check_solver_trace(int schedule, string what);
`ifdef DPD_TB_PROBES
    int base;
    int count;
    int mismatches;
    longint first;
    base = schedule * SCHEDULE_WORDS;
    count = int'(schedule_words[base + 1]);
    if (!solver_trace_on) begin
      fail($sformatf("%s: no end of the correlation seen at the correlation memory", what));
      return;
    end
    solver_trace_on = 0;
    if (solver_trace_edges.size() != count) begin
      fail($sformatf("%s: the solver made %0d memory accesses, the model's schedule %0d", what,
                     solver_trace_edges.size(), count));
    end
    mismatches = 0;
    first = solver_trace_edges.size() > 0 ? solver_trace_edges[0] : 0;
    for (int index = 0; index < solver_trace_edges.size() && index < count; index++) begin
      logic [31:0] expected;
      longint offset;
      expected = schedule_words[base + 2 + index];
      offset = solver_trace_edges[index] - first + longint'(schedule_words[base + 2][31:8]);
      if (offset != longint'(expected[31:8]) || solver_trace_accesses[index] != expected[7:0]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: solver access %0d at cycle %0d, word %0d, write %0d; the model has cycle %0d, word %0d, write %0d",
                         what, index, offset, solver_trace_accesses[index][6:0], solver_trace_accesses[index][7],
                         expected[31:8], expected[6:0], expected[7]));
        end
      end
    end
    say($sformatf("%s: %0d solver accesses over %0d cycles against the model's schedule, %0d mismatches", what,
                  solver_trace_edges.size(),
                  solver_trace_edges.size() > 0 ? solver_trace_edges[$] - first : 0, mismatches));
`endif
  endtask

  // Make one ring access
  task automatic host_call(int operation, bit write, logic [7:0] address, logic [31:0] data);
    host_operation = operation;
    host_write = write;
    host_address = address;
    host_data = data;
    host_pending = 1;
    -> host_start;
    wait (!host_pending);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data,
                             output bit answered);
    host_call(HOST_RAW, write, address, data);
    status = host_status;
    read_data = host_read_data;
    answered = host_answered;
  endtask

  // Register access helpers
  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    host_call(HOST_WRITE, 1'b1, address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    host_call(HOST_READ, 1'b0, address, 32'h0);
    data = host_read_data;
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, string what);
    host_expected = expected;
    host_what = what;
    host_call(HOST_EXPECT, 1'b0, address, 32'h0);
  endtask

  // Status fields
  function automatic string status_text(logic [31:0] word);
    return $sformatf("busy %0d armed %0d bank %0d phase %0d error %0d",
                     word[0], word[1], word[2], word[6:4], word[10:8]);
  endfunction

  task automatic expect_status(bit busy, bit armed, int bank, int error, string what);
    logic [31:0] word;
    reg_read(ADDR_STATUS, word);
    if (word[0] !== busy || word[1] !== armed || int'(word[2]) != bank || int'(word[10:8]) != error
        || word[31:11] !== 0 || word[7] !== 0 || word[3] !== 0) begin
      fail($sformatf("%s: STATUS %h (%s), expected busy %0d armed %0d bank %0d error %0d",
                     what, word, status_text(word), busy, armed, bank, error));
    end
  endtask

  // Poll STATUS until busy falls
  task automatic wait_not_busy(input longint start_cycle, input longint limit, output logic [31:0] word);
    reg_read(ADDR_STATUS, word);
    while (word[0] === 1'b1 && cycle - start_cycle < limit) begin
      repeat (400) @(posedge core_clk);
      reg_read(ADDR_STATUS, word);
    end
    if (word[0] !== 1'b0) begin
      fail($sformatf("still busy %0d cycles after the command (%s)", cycle - start_cycle, status_text(word)));
    end
  endtask

  // Poll STATUS until busy rises
  task automatic wait_busy(input int phase, output logic [31:0] word);
    int tries;
    tries = 0;
    reg_read(ADDR_STATUS, word);
    while ((word[0] !== 1'b1 || (phase >= 0 && int'(word[6:4]) != phase)) && tries < 200) begin
      reg_read(ADDR_STATUS, word);
      tries++;
    end
    if (word[0] !== 1'b1 || (phase >= 0 && int'(word[6:4]) != phase)) begin
      fail($sformatf("busy in phase %0d never seen (%s)", phase, status_text(word)));
    end
  endtask

  // Stream control
  task automatic stream(int mode, longint count);
    samples_left = count;
    valid_mode = mode;
  endtask

  task automatic stream_stop_drained();
    valid_mode = VALID_OFF;
    repeat (2) @(posedge core_clk);
    while (expected_outputs.size() > 0) begin
      @(posedge core_clk);
    end
    repeat (2) @(posedge core_clk);
  endtask

  task automatic stream_finish(int mode, longint count);
    stream(mode, count);
    while (samples_left != 0) begin
      @(posedge core_clk);
    end
    stream_stop_drained();
  endtask

  // Coefficient sets
  function automatic logic [31:0] random_fp32(real low, real high);
    int steps;
    steps = int'((high - low) * 65536.0);
    return real_to_fp32(low + real'($urandom_range(steps)) / 65536.0);
  endfunction

  function automatic logic [32*18-1:0] mild_coefficients(real sign);
    logic [32*18-1:0] words;
    real magnitude;
    for (int tap = 0; tap < 3; tap++) begin
      magnitude = (tap == 0) ? 0.8 + real'($urandom_range(26214)) / 65536.0
                             : 0.25 + real'($urandom_range(16384)) / 65536.0;
      words[32 * (6 * tap) +: 32] = real_to_fp32(sign * magnitude);
      words[32 * (6 * tap + 1) +: 32] = random_fp32(-0.2, 0.2);
      words[32 * (6 * tap + 2) +: 32] = random_fp32(-0.4, 0.4);
      words[32 * (6 * tap + 3) +: 32] = random_fp32(-0.4, 0.4);
      words[32 * (6 * tap + 4) +: 32] = random_fp32(-0.3, 0.3);
      words[32 * (6 * tap + 5) +: 32] = random_fp32(-0.3, 0.3);
    end
    return words;
  endfunction

  // Large values, specials and exact ties of the conversion
  function automatic logic [32*18-1:0] saturating_coefficients();
    logic [32*18-1:0] words;
    words = '0;
    words[32 * 0 +: 32] = real_to_fp32(1.75);
    words[32 * 1 +: 32] = real_to_fp32(-0.5);
    words[32 * 2 +: 32] = real_to_fp32(3.5);
    words[32 * 3 +: 32] = 32'h7fc0_0000;
    words[32 * 4 +: 32] = real_to_fp32(-2.25);
    words[32 * 5 +: 32] = real_to_fp32(1.0 + 1.0 / 524288.0);
    words[32 * 6 +: 32] = 32'h7f80_0000;
    words[32 * 7 +: 32] = 32'hff80_0000;
    words[32 * 8 +: 32] = real_to_fp32(3.0 / 524288.0);
    words[32 * 9 +: 32] = real_to_fp32(-3.0 / 524288.0);
    words[32 * 10 +: 32] = 32'h5015_02f9;
    words[32 * 11 +: 32] = 32'h0000_0001;
    words[32 * 12 +: 32] = real_to_fp32(-1.5);
    words[32 * 13 +: 32] = real_to_fp32(31.9999961853);
    words[32 * 14 +: 32] = real_to_fp32(-32.0);
    words[32 * 15 +: 32] = 32'h41ff_ffff;
    words[32 * 16 +: 32] = real_to_fp32(-0.75);
    words[32 * 17 +: 32] = 32'hffc0_0001;
    return words;
  endfunction

  // Evaluate a coefficient set into a bench bank
  // Loop bounds are variables, so that loops which wait or call large tasks are not unrolled.
  int table_size;
  int coefficient_count;
  int frame_bytes;
  int max_hops;
  int walk_patterns;

  function automatic int evaluate_tables(logic [32*18-1:0] words, int bank);
    int saturated;
    bit clamped;
    saturated = 0;
    for (int index = 0; index < table_size; index++) begin
      table_entries[bank][index / 64][index % 64] = table_entry(words, index / 64, index % 64, clamped);
      if (clamped) begin
        saturated++;
      end
    end
    table_known[bank] = 1;
    return saturated;
  endfunction

  task automatic write_coefficients(logic [32*18-1:0] words);
    for (int index = 0; index < coefficient_count; index++) begin
      reg_write(ADDR_COEFFICIENT + 8'(index), words[32 * index +: 32]);
    end
  endtask

  task automatic read_coefficients(output logic [32*18-1:0] words);
    logic [31:0] data;
    for (int index = 0; index < coefficient_count; index++) begin
      reg_read(ADDR_COEFFICIENT + 8'(index), data);
      words[32 * index +: 32] = data;
    end
  endtask

  task automatic expect_coefficients(logic [32*18-1:0] expected, string what);
    logic [32*18-1:0] words;
    read_coefficients(words);
    for (int index = 0; index < coefficient_count; index++) begin
      if (words[32 * index +: 32] !== expected[32 * index +: 32]) begin
        fail($sformatf("%s: COEFFICIENT %h reads %h, expected %h", what, ADDR_COEFFICIENT + 8'(index),
                       words[32 * index +: 32], expected[32 * index +: 32]));
      end
    end
  endtask

  // Build host coefficients and wait for the swap to be armed
  // Frames are held off while the build runs, so the bench knows which sample swaps.
  task automatic host_build(logic [32*18-1:0] words, string what);
    logic [31:0] word;
    longint start;
    int saturated;
    int target;
    say($sformatf("build of %s", what));
    frames_allowed = 0;
    write_coefficients(words);
    target = ref_bank ^ 1;
    start = cycle;
    reg_write(ADDR_COMMAND, 32'h2);
    wait_not_busy(start, 5000, word);
    if (word[1] !== 1'b1 || int'(word[2]) != ref_bank || word[10:8] !== 3'd0 || word[6:4] !== 3'd0) begin
      fail($sformatf("after the build of %s: %s", what, status_text(word)));
    end
    saturated = evaluate_tables(words, target);
    expect_reg(ADDR_SATURATED, 32'(saturated), $sformatf("SATURATED after %s", what));
    ref_armed = 1;
    ref_error = 0;
  endtask

  // Swap by command with the pipeline empty
  task automatic command_swap(string what);
    stream_stop_drained();
    reg_write(ADDR_COMMAND, 32'h4);
    if (ref_armed) begin
      ref_bank = ref_bank ^ 1;
      ref_armed = 0;
    end
    expect_status(0, 0, ref_bank, ref_error, what);
  endtask

  task automatic set_bypass(bit bypass);
    stream_stop_drained();
    reg_write(ADDR_CONTROL, {31'h0, bypass});
    ref_bypass = bypass;
  endtask

  // Load a case file
  task automatic load_case(string path);
    for (int index = 0; index < 16384; index++) begin
      case_words[index] = '0;
    end
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      fail($sformatf("case file %s not found or not of this format", path));
    end
    case_tx_count = int'(case_words[1]);
    case_fb_count = int'(case_words[2]);
    case_resume = int'(case_words[3]);
    case_segment = int'(case_words[4]);
    case_feedback_delay = int'(case_words[6]);
    case_update_count = int'(case_words[7]);
    case_frame_period = int'(case_words[8]);
    if (case_tx_count == 0) begin
      case_tx_count = 1;
    end
    feedback_delay = case_feedback_delay;
    say($sformatf("case %s: %0d transmit and %0d feedback samples, %0d updates", path, case_tx_count,
                  case_fb_count, case_update_count));
  endtask

  function automatic logic [32*18-1:0] case_coefficients(int base);
    logic [32*18-1:0] words;
    for (int index = 0; index < COEFFICIENT_WORDS; index++) begin
      words[32 * index +: 32] = case_words[base + index];
    end
    return words;
  endfunction


  // Resets
  // Requests are set at a falling edge and reach the pins at the next rising edge.
  task automatic ring_edge_resets(bit core_level, bit ring_level);
    @(negedge ring_clk);

    // Hold a core release until its ring edge is clear of the core setup window
    // The ring edge slides against the core edges from one ring cycle to the next, so the wait is short. If it
    // never clears, the release goes ahead and the check on core_rst_n reports it.
    for (int waited = 0; waited < 1000 && core_level && !core_reset_ring_request
         && release_margin_ns($realtime + ring_period_ns / 2.0) < RELEASE_MARGIN_NS; waited++) begin
      @(negedge ring_clk);
    end
    core_reset_ring_request = core_level;
    ring_reset_request = ring_level;
  endtask

  task automatic ring_reset_pulse(bit core_too, int periods);
    ring_edge_resets(!core_too, 1'b0);
    repeat (periods) @(posedge ring_clk);
    ring_edge_resets(1'b1, 1'b1);
    @(posedge ring_clk);
  endtask

  task automatic core_edge_reset(bit level);
    @(negedge core_clk);
    core_reset_core_request = level;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_edge_reset(1'b0);
    repeat (cycles) @(posedge core_clk);
    core_edge_reset(1'b1);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_up(bit random_start);
    if (random_start) begin
      say("running from the random start state");
      repeat (6) @(posedge ring_clk);
      ring_edge_resets(1'b0, 1'b0);
    end
    repeat (4) @(posedge ring_clk);
    ring_edge_resets(1'b1, 1'b1);
    repeat (4) @(posedge ring_clk);
    say("out of reset");
    check_probes_bound();
  endtask

  // Install the case's first tables: build, swap by command, bypass off
  task automatic install_case_tables();
    host_build(case_coefficients(CASE_INITIAL), "the case's initial coefficients");
    command_swap("swap of the initial tables");
    set_bypass(0);
  endtask

  // Measure the output rate over whole periods of the valid pattern
  // The pattern at RATE_STEP of RATE_MODULUS repeats exactly, so every window of whole periods holds the same
  // number of valid samples, and the rate is counted output samples over the simulated time of the window.
  function automatic int greatest_divisor(int a, int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic measure_rate(input int periods, output real msps);
    int period_cycles;
    int period_samples;
    longint counted;
    bit stopped;
    real time_start;
    real window_ns;
    period_cycles = RATE_MODULUS / greatest_divisor(RATE_STEP, RATE_MODULUS);
    period_samples = RATE_STEP / greatest_divisor(RATE_STEP, RATE_MODULUS);
    msps = 0.0;

    // Let the first streamed samples reach the output
    repeat (LATENCY + 2) @(negedge core_clk);
    counted = 0;
    stopped = 0;
    time_start = $realtime;
    for (longint step = 0; step < longint'(periods) * period_cycles; step++) begin
      @(negedge core_clk);
      if (tx_out_valid === 1'b1) begin
        counted++;
      end
      if (valid_mode != VALID_RATE || samples_left == 0) begin
        stopped = 1;
      end
    end
    window_ns = $realtime - time_start;
    msps = real'(counted) * 1000.0 / window_ns;
    say($sformatf("%0d output samples in %0d periods of %0d cycles (%0.3f ns): %0.3f Msps", counted, periods,
                  period_cycles, window_ns, msps));
    if (stopped) begin
      fail("rate window: the stream stopped inside the window");
    end
    if (counted != longint'(periods) * period_samples) begin
      fail($sformatf("rate window: %0d output samples, the stream gave %0d", counted,
                     longint'(periods) * period_samples));
    end
  endtask

  // Run one update of a case
  // The stream is held until the update is seen busy, so the capture starts on a known sample.
  task automatic case_update(input int update, input longint count, input int rate_periods,
                             output logic [31:0] status_word, output real msps);
    longint start;
    logic [31:0] word;
    logic [31:0] cycles;
    logic [32*18-1:0] words;
    int expected_error;
    int saturated;
    stream_stop_drained();
    if (source_index != longint'(case_update_word(update, 2))) begin
      fail($sformatf("bench: update %0d starts at sample %0d, the case expects %0d", update, source_index,
                     case_update_word(update, 2)));
    end
    reg_write(ADDR_CAPTURE_OFFSET, 32'(case_update_word(update, 3)));
    if (case_update_word(update, 6) != 0) begin
      reg_write(ADDR_LOAD_RATIO, 32'(case_update_word(update, 6)));
    end
    frames_allowed = 0;
    expected_error = case_update_word(update, 0);
    say($sformatf("update %0d from sample %0d, offset %0d", update, source_index, case_update_word(update, 3)));
    start = cycle;
    reg_write(ADDR_COMMAND, 32'h1);
    wait_busy(1, word);
    stream(VALID_RATE, count);
    msps = 0.0;
    fork
      if (rate_periods > 0) begin
        measure_rate(rate_periods, msps);
      end
      wait_not_busy(start, UPDATE_LIMIT + 5000, status_word);
    join
    say($sformatf("update %0d ended after %0d cycles: %s", update, cycle - start, status_text(status_word)));
    ref_error = int'(status_word[10:8]);
    if (int'(status_word[10:8]) != expected_error) begin
      fail($sformatf("update %0d ended with error %0d, the model gives %0d", update, status_word[10:8],
                     expected_error));
    end
    if (expected_error == ERROR_NONE || expected_error == ERROR_ENERGY_FLOOR) begin
      check_solver_trace(expected_error == ERROR_NONE ? SCHEDULE_SOLVED : SCHEDULE_FLOOR,
                         $sformatf("update %0d", update));
    end else if (expected_error == ERROR_PIVOT) begin
      check_solver_trace(SCHEDULE_PIVOT + case_update_word(update, 7), $sformatf("update %0d", update));
    end
    if (expected_error != 0) begin
      return;
    end
    if (status_word[1] !== 1'b1 || int'(status_word[2]) != ref_bank) begin
      fail($sformatf("update %0d: %s", update, status_text(status_word)));
    end
    reg_read(ADDR_UPDATE_CYCLES, cycles);
    say($sformatf("update %0d: UPDATE_CYCLES %0d", update, cycles));
    if (cycles > UPDATE_LIMIT || cycles < 1024 || longint'(cycles) > cycle - start) begin
      fail($sformatf("update %0d: UPDATE_CYCLES %0d outside 1024 to %0d (%0d cycles seen)", update, cycles,
                     UPDATE_LIMIT, cycle - start));
    end
    last_update_cycles = int'(cycles);
    expect_coefficients(case_coefficients(CASE_UPDATES + CASE_UPDATE_STRIDE * update + 8),
                        $sformatf("update %0d", update));
    read_coefficients(words);
    saturated = evaluate_tables(words, ref_bank ^ 1);
    expect_reg(ADDR_SATURATED, 32'(saturated), $sformatf("SATURATED after update %0d", update));
    if (saturated != case_update_word(update, 1)) begin
      fail($sformatf("update %0d: the bench counts %0d saturated entries, the model %0d", update, saturated,
                     case_update_word(update, 1)));
    end
    ref_armed = 1;
  endtask

  // Check that the idle bank still swaps in the expected tables
  task automatic check_swap_by_frame(longint count, string what);
    int swaps_before;
    say($sformatf("swap by frame: %s", what));
    swaps_before = swaps_seen;
    frame_mode = FRAME_PERIOD;
    frame_period = 64;
    frames_allowed = 1;
    stream(VALID_RATE, -1);
    while (swaps_seen == swaps_before) begin
      @(posedge core_clk);
    end
    stream_finish(VALID_RATE, count);
    expect_status(0, 0, ref_bank, ref_error, $sformatf("after the swap by frame (%s)", what));
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] word;
    real msps;
    real unused;
    int measured_cycles;
    start_up(0);
    load_case("tests/cases/workload.hex");

    // Core reset during a capture; the next update must run normally
    // Valid feedback is driven through the reset and its first cycles after, and none of it may reach a capture.
    say("core reset during a capture");
    install_case_tables();
    feedback_mode = FEEDBACK_CASE;
    source_mode = SOURCE_CASE;
    frame_mode = FRAME_NONE;
    stream_finish(VALID_RATE, 600);
    reg_write(ADDR_COMMAND, 32'h1);
    wait_busy(PHASE_CAPTURE, word);
    stream(VALID_RATE, -1);
    repeat (500) @(posedge core_clk);
    feedback_in_reset = 1;
    core_reset_pulse(RESET_CORE_CYCLES);
    feedback_in_reset = 0;
    stream_stop_drained();
    expect_status(0, 0, 0, 0, "after a core reset during the capture");
    source_index = 0;
    rate_phase = 0;
    install_case_tables();

    // Measured update while streaming at 983.04 Msps
    frame_mode = FRAME_PERIOD;
    frame_period = case_frame_period;
    frames_allowed = 1;
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    say($sformatf("streaming %0d samples to the capture start", case_resume));
    stream_finish(VALID_RATE, case_resume);
    case_update(0, case_segment, RATE_WINDOW_PERIODS, word, msps);
    measured_cycles = last_update_cycles;
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    say("stream continues past the end of the update");
    while (samples_left != 0) begin
      @(posedge core_clk);
    end

    // Second update while the first one's swap is armed, with no frame marker since its trigger
    case_update(1, 1400, 0, word, unused);
    say($sformatf("update 1 back to back: %0d cycles", last_update_cycles));
    check_swap_by_frame(2000, "tables of the second update");

    $display("FIGURE update_cycles %0d", measured_cycles);
    $display("FIGURE tx_latency_cycles %0d", latency_max);
    $display("FIGURE tx_msps %0.3f", msps);
    if (latency_min != LATENCY || latency_max != LATENCY) begin
      fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    end
  endtask

  task automatic test_idle();
    logic [31:0] word;
    start_up(0);
    source_mode = SOURCE_RANDOM;
    say("a short burst in bypass");
    stream_finish(VALID_RATE, 200);
    say("idle with the clocks running");
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    repeat (5500) @(posedge core_clk);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    expect_status(0, 0, 0, 0, "the ring answers after idle");
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after idle");
    repeat (1000) @(posedge core_clk);
    expect_reg(ADDR_GAP_LIMIT, 32'(GAP_LIMIT_RESET), "GAP_LIMIT after idle");
    if (outputs_seen != 200) begin
      fail($sformatf("%0d outputs for 200 samples", outputs_seen));
    end
  endtask

  task automatic test_transmit();
    logic [32*18-1:0] set_a;
    logic [32*18-1:0] set_b;
    logic [32*18-1:0] set_c;
    logic [32*18-1:0] set_d;
    logic [31:0] word;
    int differing;
    start_up(0);

    // Bypass after reset
    say("bypass with random gaps and frame markers");
    source_mode = SOURCE_RANDOM;
    frame_mode = FRAME_PERIOD;
    frame_period = 37;
    frames_allowed = 1;
    valid_percent = 60;
    stream_finish(VALID_RANDOM, 400);
    stream_finish(VALID_FULL, 100);
    if (latency_min != LATENCY || latency_max != LATENCY) begin
      fail($sformatf("bypass latency from %0d to %0d cycles", latency_min, latency_max));
    end

    // Build while streaming, with requests that must be ignored
    set_a = mild_coefficients(1.0);
    stream(VALID_RANDOM, -1);
    frames_allowed = 0;
    write_coefficients(set_a);
    reg_write(ADDR_COMMAND, 32'h2);
    wait_busy(PHASE_BUILD, word);
    say("coefficient write and build command while the build runs");
    reg_write(ADDR_COEFFICIENT, 32'h4000_0000);
    reg_write(ADDR_COMMAND, 32'h2);
    wait_not_busy(cycle, 5000, word);
    expect_reg(ADDR_COEFFICIENT, set_a[31:0], "COEFFICIENT written during the build");
    expect_status(0, 1, 0, 0, "after the build");
    expect_reg(ADDR_SATURATED, 32'(evaluate_tables(set_a, 1)), "SATURATED of set A");
    ref_armed = 1;

    // Refused swap with samples in flight
    say("swap command with samples in flight");
    stream(VALID_FULL, -1);
    repeat (20) @(posedge core_clk);
    reg_write(ADDR_COMMAND, 32'h4);
    expect_status(0, 1, 0, 0, "swap command refused");
    reg_write(ADDR_COMMAND, 32'h4);
    expect_status(0, 1, 0, 0, "swap command refused again");

    // Swap by command
    command_swap("swap by command");
    say("swap command with no swap armed");
    reg_write(ADDR_COMMAND, 32'h4);
    expect_status(0, 0, 1, 0, "swap command with nothing armed");
    set_bypass(0);
    say("tables of set A with random gaps");
    frame_mode = FRAME_PERIOD;
    frames_allowed = 1;
    stream_finish(VALID_RANDOM, 1500);
    stream_finish(VALID_RATE, 1500);
    say("samples within 16 of a bin threshold");
    source_mode = SOURCE_EDGE;
    stream_finish(VALID_FULL, 1500);
    source_mode = SOURCE_RANDOM;

    // Swap by frame
    set_b = mild_coefficients(-1.0);
    stream(VALID_RATE, -1);
    host_build(set_b, "set B");
    check_swap_by_frame(1500, "set B");

    // Frame marker on every sample around the end of the build
    set_d = mild_coefficients(1.0);
    differing = 0;
    for (int index = 0; index < table_size; index++) begin
      bit clamped_b;
      bit clamped_d;
      if (table_entry(set_b, index / 64, index % 64, clamped_b) != table_entry(set_d, index / 64, index % 64, clamped_d))
      begin
        differing++;
      end
    end
    if (differing != 192) begin
      fail($sformatf("bench: sets B and D differ in only %0d entries", differing));
    end
    say("build with a frame marker on every sample");
    source_mode = SOURCE_HIGH;
    frames_allowed = 0;
    stream(VALID_FULL, -1);
    write_coefficients(set_d);
    reg_write(ADDR_COMMAND, 32'h2);
    wait_busy(PHASE_BUILD, word);
    void'(evaluate_tables(set_d, ref_bank ^ 1));
    dual_switched = 0;
    dual_ambiguous = 0;
    dual_bank = 1;
    frame_mode = FRAME_EVERY;
    frames_allowed = 1;
    wait_not_busy(cycle, 5000, word);
    while (!dual_switched) begin
      @(posedge core_clk);
    end
    say($sformatf("swap taken at sample %0d", dual_switch_index));
    frames_allowed = 0;
    foreach (probe_seen[tap, bin]) begin
      probe_seen[tap][bin] = 0;
    end
    source_mode = SOURCE_PROBE;
    probe_base = source_index;
    stream_finish(VALID_FULL, 3 * 192);
    probe_base = source_index;
    stream_finish(VALID_RATE, 3 * 192);
    dual_bank = 0;
    ref_bank = ref_bank ^ 1;
    ref_armed = 0;
    expect_status(0, 0, ref_bank, 0, "after the swap at the end of the build");
    differing = 0;
    foreach (probe_seen[tap, bin]) begin
      if (probe_seen[tap][bin]) begin
        differing++;
      end
    end
    say($sformatf("%0d of 192 entries checked alone after the swap", differing));
    if (differing != 192 || dual_ambiguous != 0) begin
      fail($sformatf("only %0d of 192 entries checked after the swap (%0d ambiguous)", differing, dual_ambiguous));
    end

    // Saturated entries and outputs
    set_c = saturating_coefficients();
    source_mode = SOURCE_FULL_SCALE;
    frame_mode = FRAME_NONE;
    stream(VALID_RANDOM, -1);
    host_build(set_c, "set C, saturating");
    command_swap("swap to set C");
    saturated_outputs = 0;
    stream_finish(VALID_FULL, 600);
    source_mode = SOURCE_RANDOM;
    stream_finish(VALID_RANDOM, 600);
    say($sformatf("%0d saturated outputs", saturated_outputs));
    if (saturated_outputs < 100) begin
      fail($sformatf("only %0d saturated outputs", saturated_outputs));
    end

    // Back to bypass
    set_bypass(1);
    stream_finish(VALID_RANDOM, 200);
  endtask

  task automatic test_ring();
    int status;
    logic [31:0] data;
    bit answered;
    logic [7:0] request [6];
    logic [7:0] unmapped [6];
    start_up(0);

    // Reset values
    say("reset values");
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL");
    expect_reg(ADDR_COMMAND, 32'h0, "COMMAND");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS");
    expect_reg(ADDR_CAPTURE_OFFSET, 32'h0, "CAPTURE_OFFSET");
    expect_reg(ADDR_GAP_LIMIT, 32'(GAP_LIMIT_RESET), "GAP_LIMIT");
    expect_reg(ADDR_CAPTURE_TIMEOUT, 32'(CAPTURE_TIMEOUT_RESET), "CAPTURE_TIMEOUT");
    expect_reg(ADDR_ENERGY_FLOOR, ENERGY_FLOOR_RESET, "ENERGY_FLOOR");
    expect_reg(ADDR_LOAD_RATIO, LOAD_RATIO_RESET, "LOAD_RATIO");
    expect_reg(ADDR_SATURATED, 32'h0, "SATURATED");
    expect_reg(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES");
    for (int index = 0; index < coefficient_count; index++) begin
      expect_reg(ADDR_COEFFICIENT + 8'(index), 32'h0, "COEFFICIENT");
    end

    // Field widths
    say("field widths");
    reg_write(ADDR_CONTROL, 32'hffff_fffe);
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL with bit 0 clear");
    reg_write(ADDR_CONTROL, 32'hffff_ffff);
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL");
    reg_write(ADDR_CAPTURE_OFFSET, 32'hffff_ff5a);
    expect_reg(ADDR_CAPTURE_OFFSET, 32'h5a, "CAPTURE_OFFSET");
    reg_write(ADDR_GAP_LIMIT, 32'hfff1_2345);
    expect_reg(ADDR_GAP_LIMIT, 32'h2345, "GAP_LIMIT");
    reg_write(ADDR_CAPTURE_TIMEOUT, 32'h8001_a5c3);
    expect_reg(ADDR_CAPTURE_TIMEOUT, 32'ha5c3, "CAPTURE_TIMEOUT");
    reg_write(ADDR_ENERGY_FLOOR, 32'hdead_beef);
    expect_reg(ADDR_ENERGY_FLOOR, 32'hdead_beef, "ENERGY_FLOOR");
    reg_write(ADDR_LOAD_RATIO, 32'h1234_5678);
    expect_reg(ADDR_LOAD_RATIO, 32'h1234_5678, "LOAD_RATIO");
    for (int index = 0; index < coefficient_count; index++) begin
      reg_write(ADDR_COEFFICIENT + 8'(index), 32'h0101_0101 * (index + 1));
    end
    for (int index = 0; index < coefficient_count; index++) begin
      expect_reg(ADDR_COEFFICIENT + 8'(index), 32'h0101_0101 * (index + 1), "COEFFICIENT");
    end

    // Read-only registers
    say("writes to read-only registers");
    ring_access(1, ADDR_STATUS, 32'hffff_ffff, status, data, answered);
    ring_access(1, ADDR_SATURATED, 32'hffff_ffff, status, data, answered);
    ring_access(1, ADDR_UPDATE_CYCLES, 32'hffff_ffff, status, data, answered);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_reg(ADDR_SATURATED, 32'h0, "SATURATED after a write");
    expect_reg(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after a write");
    reg_write(ADDR_COMMAND, 32'hffff_fff8);
    expect_reg(ADDR_COMMAND, 32'h0, "COMMAND");
    expect_status(0, 0, 0, 0, "COMMAND with only unlisted bits");

    // Unmapped addresses
    say("unmapped addresses");
    for (int index = 0; index < frame_bytes; index++) begin
      unmapped[index] = (index == 0) ? 8'h0a : (index == 1) ? 8'h0f : (index == 2) ? 8'h22 : (index == 3) ? 8'h80
                      : (index == 4) ? 8'hff : 8'h3f;
    end
    for (int index = 0; index < frame_bytes; index++) begin
      ring_access(1, unmapped[index], 32'h5555_aaaa, status, data, answered);
      if (!answered || status != 2) begin
        fail($sformatf("write to unmapped %h: answered %0d status %0d", unmapped[index], answered, status));
      end
      ring_access(0, unmapped[index], 32'h0, status, data, answered);
      if (!answered || status != 2 || data !== 0) begin
        fail($sformatf("read of unmapped %h: answered %0d status %0d data %h", unmapped[index], answered, status,
                       data));
      end
    end
    expect_reg(ADDR_GAP_LIMIT, 32'h2345, "GAP_LIMIT after unmapped writes");
    expect_reg(ADDR_COEFFICIENT, 32'h0101_0101, "COEFFICIENT after unmapped writes");

    // Frames cut by an idle cycle are not acted on
    // Every byte of this write is itself a hop-0 request header, so no part of it may be forwarded either.
    say("requests cut by an idle cycle");
    reg_write(ADDR_GAP_LIMIT, 32'd105);
    for (int cut = 1; cut < frame_bytes; cut++) begin
      request[0] = 8'h40;
      request[1] = ADDR_CONTROL;
      request[2] = 8'h00;
      request[3] = 8'h40;
      request[4] = 8'h00;
      request[5] = 8'h00;
      queue_cut_frame(request, cut);
      expect_silence(40, $sformatf("a write cut after byte %0d", cut));
      expect_reg(ADDR_CONTROL, 32'h1, $sformatf("CONTROL after a write cut after byte %0d", cut));
    end

    // Requests for later nodes
    say("position addressing");
    for (int hops = 1; hops <= max_hops; hops += 31) begin
      request[0] = {2'b01, 6'(hops)};
      request[1] = ADDR_GAP_LIMIT;
      request[2] = 8'h77;
      request[3] = 8'h00;
      request[4] = 8'h00;
      request[5] = 8'h00;
      check_forwarded(request, {2'b01, 6'(hops - 1)});
      request[0] = {2'b00, 6'(hops)};
      check_forwarded(request, {2'b00, 6'(hops - 1)});
    end
    expect_reg(ADDR_GAP_LIMIT, 32'd105, "GAP_LIMIT after forwarded writes");

    // Responses of other nodes
    say("responses pass unchanged");
    for (int trial = 0; trial < frame_bytes - 2; trial++) begin
      request[0] = {2'b10, 6'(trial)};
      request[1] = 8'(trial * 37);
      request[2] = 8'($urandom);
      request[3] = 8'($urandom);
      request[4] = 8'($urandom);
      request[5] = 8'($urandom);
      if (trial == 3) begin
        request[0] = 8'hc0;
        request[1] = ADDR_GAP_LIMIT;
      end
      check_forwarded(request, request[0]);
    end
    expect_reg(ADDR_GAP_LIMIT, 32'd105, "GAP_LIMIT after forwarded responses");
  endtask

  // Update that ends in a capture timeout
  // The stream starts only once the capture phase is seen, so a swap in the same command finds the block empty.
  task automatic timed_out_update(logic [31:0] command, bit streaming, string what);
    logic [31:0] word;
    longint start;
    say(what);
    feedback_mode = FEEDBACK_RANDOM;
    feedback_delay = 6;
    reg_write(ADDR_CAPTURE_TIMEOUT, 32'd1000);
    if (!streaming) begin
      stream_stop_drained();
    end
    start = cycle;
    reg_write(ADDR_COMMAND, command);
    wait_busy(PHASE_CAPTURE, word);
    stream(VALID_RATE, -1);

    // Requests that must be ignored while the update runs
    reg_write(ADDR_COEFFICIENT + 8'd5, 32'h3f80_0000);
    reg_write(ADDR_COMMAND, 32'h2);
    reg_write(ADDR_COMMAND, 32'h1);
    wait_not_busy(start, 20000, word);
    stream_stop_drained();
    feedback_mode = FEEDBACK_OFF;
    reg_write(ADDR_CAPTURE_TIMEOUT, 32'(CAPTURE_TIMEOUT_RESET));
    ref_error = int'(word[10:8]);
    if (word[10:8] !== ERROR_CAPTURE_TIMEOUT || word[1] !== ref_armed || int'(word[2]) != ref_bank) begin
      fail($sformatf("%s: %s, expected error 3, armed %0d, bank %0d", what, status_text(word), ref_armed,
                     ref_bank));
    end
  endtask

  task automatic test_commands();
    logic [32*18-1:0] set_b;
    logic [32*18-1:0] set_c;
    logic [32*18-1:0] set_d;
    logic [31:0] word;
    longint start;
    start_up(0);

    // Every bit of every register field, both ways
    say("register fields with walking patterns");
    walk_register(ADDR_CONTROL, 32'h0000_0001, "CONTROL");
    walk_register(ADDR_CAPTURE_OFFSET, 32'h0000_00ff, "CAPTURE_OFFSET");
    walk_register(ADDR_GAP_LIMIT, 32'h0000_ffff, "GAP_LIMIT");
    walk_register(ADDR_CAPTURE_TIMEOUT, 32'h0000_ffff, "CAPTURE_TIMEOUT");
    walk_register(ADDR_ENERGY_FLOOR, 32'hffff_ffff, "ENERGY_FLOOR");
    walk_register(ADDR_LOAD_RATIO, 32'hffff_ffff, "LOAD_RATIO");
    for (int index = 0; index < coefficient_count; index++) begin
      walk_register(ADDR_COEFFICIENT + 8'(index), 32'hffff_ffff, $sformatf("COEFFICIENT %0d", index));
    end
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_GAP_LIMIT, 32'(GAP_LIMIT_RESET));
    reg_write(ADDR_CAPTURE_OFFSET, 32'h0);
    reg_write(ADDR_CAPTURE_TIMEOUT, 32'(CAPTURE_TIMEOUT_RESET));
    reg_write(ADDR_ENERGY_FLOOR, ENERGY_FLOOR_RESET);
    reg_write(ADDR_LOAD_RATIO, LOAD_RATIO_RESET);

    // Ring requests that meet an access of this node
    say("a request for this node during its own access is dropped");
    ring_request_in_access(0);
    say("a request for this node during its own response is dropped");
    ring_request_in_access(1);
    for (int lead = 1; lead <= 13; lead += 6) begin
      say($sformatf("frames for the next node %0d ring cycles after a request for this node", lead));
      forward_during_access(lead);
    end

    // Set B armed, set C in the coefficient registers only
    install_active_and_armed(set_b);
    set_c = mild_coefficients(1.0);
    set_d = mild_coefficients(-1.0);
    write_coefficients(set_c);

    // Update and build together: the update runs and no build follows
    timed_out_update(32'h3, 0, "COMMAND with update and build");
    expect_coefficients(set_c, "coefficients after the update and build command");
    check_armed_tables(ERROR_CAPTURE_TIMEOUT, "update and build together");

    // Build and swap together with the block empty: the swap is taken, then the build arms the new idle bank
    host_build(set_d, "set D");
    write_coefficients(set_c);
    say("COMMAND with build and swap, the block empty");
    stream_stop_drained();
    start = cycle;
    reg_write(ADDR_COMMAND, 32'h6);
    ref_bank = ref_bank ^ 1;
    ref_armed = 0;
    wait_not_busy(start, 5000, word);
    if (word[1] !== 1'b1 || int'(word[2]) != ref_bank || word[10:8] !== 3'd0) begin
      fail($sformatf("after build and swap: %s, expected armed 1 bank %0d error 0", status_text(word), ref_bank));
    end
    expect_reg(ADDR_SATURATED, 32'(evaluate_tables(set_c, ref_bank ^ 1)), "SATURATED after build and swap");
    ref_armed = 1;
    ref_error = 0;
    stream_finish(VALID_RATE, 600);

    // Update and swap together while samples flow: the swap is refused and stays armed
    stream(VALID_FULL, -1);
    repeat (20) @(posedge core_clk);
    timed_out_update(32'h5, 1, "update and swap while streaming");
    check_armed_set(set_c, ERROR_CAPTURE_TIMEOUT, "update and swap while streaming");

    // All three with the block empty: the swap is taken, the update runs, no build follows
    host_build(set_b, "set B again");
    write_coefficients(set_d);
    stream_stop_drained();
    ref_bank = ref_bank ^ 1;
    ref_armed = 0;
    timed_out_update(32'h7, 0, "COMMAND with update, build and swap, the block empty");
    stream_finish(VALID_RATE, 800);
    expect_status(0, 0, ref_bank, ERROR_CAPTURE_TIMEOUT, "after update, build and swap");
    expect_coefficients(set_d, "coefficients after update, build and swap");
  endtask

  // Write and read back four patterns
  task automatic walk_register(logic [7:0] address, logic [31:0] mask, string name);
    logic [31:0] pattern;
    for (int step = 0; step < walk_patterns; step++) begin
      pattern = (step == 0) ? 32'hffff_ffff : (step == 1) ? 32'h0 : (step == 2) ? 32'haaaa_aaaa : 32'h5555_5555;
      reg_write(address, pattern);
      expect_reg(address, pattern & mask, $sformatf("%s after writing %h", name, pattern));
    end
  endtask

  // Build a write request frame
  function automatic void write_frame(output logic [7:0] frame [6], input logic [7:0] header,
                                      input logic [7:0] address, input logic [31:0] data);
    frame[0] = header;
    frame[1] = address;
    frame[2] = data[7:0];
    frame[3] = data[15:8];
    frame[4] = data[23:16];
    frame[5] = data[31:24];
  endfunction

  // A second request for this node while the first one is served
  // With late = 0 it follows the first after one idle cycle, while the access runs. With late = 1 it is sent
  // as the first response byte comes out, so it arrives while the node sends.
  task automatic ring_request_in_access(bit late);
    logic [7:0] first [6];
    logic [7:0] second [6];
    logic [31:0] kept;
    logic [31:0] value;
    ring_slot_t idle;
    int waited;
    reg_read(ADDR_CAPTURE_OFFSET, kept);
    value = late ? 32'h0456 : 32'h0123;
    write_frame(first, 8'h40, ADDR_GAP_LIMIT, value);
    write_frame(second, 8'h40, ADDR_CAPTURE_OFFSET, 32'h77);
    idle.valid = 0;
    idle.data = '0;
    queue_ring_frame(first);
    if (!late) begin
      ring_send_queue.push_back(idle);
      queue_ring_frame(second);
    end else begin
      waited = 0;
      while (ring_received.size() == 0 && waited < RING_TIMEOUT) begin
        @(posedge ring_clk);
        waited++;
      end
      queue_ring_frame(second);
    end
    wait_ring_sent();
    repeat (40) @(posedge ring_clk);
    if (ring_received.size() != 6) begin
      fail($sformatf("%0d ring bytes out for two requests, where only the first one's response was expected",
                     ring_received.size()));
    end else if (ring_received[0] !== 8'hc0 || ring_received[1] !== ADDR_GAP_LIMIT
                 || {ring_received[5], ring_received[4], ring_received[3], ring_received[2]} !== value) begin
      fail($sformatf("response %h %h, expected the write of %h to GAP_LIMIT", ring_received[0], ring_received[1],
                     value));
    end
    for (int position = 1; position < ring_received.size(); position++) begin
      if (ring_received_edge[position] != ring_received_edge[0] + position) begin
        fail("response bytes not consecutive");
      end
    end
    ring_received.delete();
    ring_received_edge.delete();
    expect_reg(ADDR_GAP_LIMIT, value, "GAP_LIMIT written by the first request");
    expect_reg(ADDR_CAPTURE_OFFSET, kept, "CAPTURE_OFFSET after a dropped request");
  endtask

  // Frames for the next node around an access of this node
  // The response waits for an idle output cycle and never cuts a forwarded frame. A frame whose header
  // arrives while the response is sent is dropped whole, one that arrives earlier is forwarded whole.
  task automatic forward_during_access(int lead);
    logic [7:0] own [6];
    logic [7:0] frames [4][6];
    longint header_edge [4];
    bit forwarded [4];
    ring_slot_t idle;
    longint response_first;
    longint response_last;
    int responses;
    int position;
    int match;
    logic [31:0] value;
    logic [31:0] kept;
    reg_read(ADDR_CAPTURE_OFFSET, kept);
    value = 32'h0200 + 32'(lead);
    write_frame(own, 8'h40, ADDR_GAP_LIMIT, value);
    idle.valid = 0;
    idle.data = '0;
    ring_sent.delete();
    ring_sent_edge.delete();
    queue_ring_frame(own);
    repeat (lead) ring_send_queue.push_back(idle);
    for (int frame = 0; frame < 4; frame++) begin
      write_frame(frames[frame], 8'h41, ADDR_CAPTURE_OFFSET, 32'h1111_1111 * (frame + 1));
      queue_ring_frame(frames[frame]);
      ring_send_queue.push_back(idle);
      forwarded[frame] = 0;
    end
    wait_ring_sent();
    repeat (40) @(posedge ring_clk);
    for (int frame = 0; frame < 4; frame++) begin
      header_edge[frame] = ring_sent_edge[6 + 6 * frame];
    end

    // Split the output into bursts of six
    responses = 0;
    response_first = 0;
    response_last = 0;
    position = 0;
    while (position < ring_received.size()) begin
      if (position + 6 > ring_received.size() || ring_received_edge[position + 5] != ring_received_edge[position] + 5
          || (position + 6 < ring_received.size() && ring_received_edge[position + 6] == ring_received_edge[position] + 6)) begin
        fail($sformatf("ring output at ring cycle %0d is not a frame of six bytes", ring_received_edge[position]));
        break;
      end
      if (ring_received[position] === 8'hc0 && ring_received[position + 1] === ADDR_GAP_LIMIT) begin
        responses++;
        response_first = ring_received_edge[position];
        response_last = ring_received_edge[position + 5];
        if ({ring_received[position + 5], ring_received[position + 4], ring_received[position + 3],
             ring_received[position + 2]} !== value) begin
          fail("response to the own write carries other data");
        end
      end else begin
        match = -1;
        for (int frame = 0; frame < 4; frame++) begin
          if (ring_received_edge[position] == header_edge[frame] + 1) begin
            match = frame;
          end
        end
        if (match < 0) begin
          fail($sformatf("frame at ring cycle %0d was never sent", ring_received_edge[position]));
        end else begin
          forwarded[match] = 1;
          for (int offset = 0; offset < 6; offset++) begin
            if (ring_received[position + offset] !== ((offset == 0) ? 8'h40 : frames[match][offset])) begin
              fail($sformatf("forwarded frame %0d, byte %0d: %h", match, offset, ring_received[position + offset]));
            end
          end
        end
      end
      position += 6;
    end
    ring_received.delete();
    ring_received_edge.delete();

    // Judge each frame against the response's place
    if (responses != 1) begin
      fail($sformatf("%0d responses to one request", responses));
    end else begin
      for (int frame = 0; frame < 4; frame++) begin
        if (header_edge[frame] <= response_first - 2 && !forwarded[frame]) begin
          fail($sformatf("frame %0d arrived before the response started and was not forwarded", frame));
        end else if (header_edge[frame] >= response_first - 1 && header_edge[frame] < response_last
                     && forwarded[frame]) begin
          fail($sformatf("frame %0d arrived while the response was sent and was forwarded", frame));
        end else if (header_edge[frame] > response_last && !forwarded[frame]) begin
          fail($sformatf("frame %0d arrived after the response and was not forwarded", frame));
        end
      end
      say($sformatf("response at ring cycles %0d to %0d, frames at %0d %0d %0d %0d, forwarded %b%b%b%b",
                    response_first, response_last, header_edge[0], header_edge[1], header_edge[2],
                    header_edge[3], forwarded[0], forwarded[1], forwarded[2], forwarded[3]));
    end
    expect_reg(ADDR_GAP_LIMIT, value, "GAP_LIMIT written around forwarded frames");
    expect_reg(ADDR_CAPTURE_OFFSET, kept, "CAPTURE_OFFSET after frames for the next node");
  endtask

  // Send a frame that the block must forward
  task automatic check_forwarded(logic [7:0] frame [6], logic [7:0] header);
    int waited;
    longint sent_edges [6];
    if (ring_received.size() != 0) begin
      fail("stray ring bytes");
      ring_received.delete();
      ring_received_edge.delete();
    end
    ring_sent.delete();
    ring_sent_edge.delete();
    queue_ring_frame(frame);
    waited = 0;
    while (ring_received.size() < 6 && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (3) @(posedge ring_clk);
    if (ring_received.size() != 6 || ring_sent.size() != 6) begin
      fail($sformatf("forwarded %0d bytes of %0d sent", ring_received.size(), ring_sent.size()));
    end else begin
      for (int position = 0; position < 6; position++) begin
        if (ring_received[position] !== ((position == 0) ? header : frame[position])) begin
          fail($sformatf("forwarded byte %0d is %h, expected %h", position, ring_received[position],
                         (position == 0) ? header : frame[position]));
        end
        if (ring_received_edge[position] != ring_sent_edge[position] + 1) begin
          fail($sformatf("forwarded byte %0d left %0d ring cycles after it arrived", position,
                         ring_received_edge[position] - ring_sent_edge[position]));
        end
      end
    end
    ring_received.delete();
    ring_received_edge.delete();
  endtask

  // Access right after a reset: status 0 or 1, and a status-0 write must have landed
  task automatic access_after_reset(logic [7:0] address, logic [31:0] value, logic [31:0] old_value, string what);
    int status;
    logic [31:0] data;
    bit answered;
    wait_ring_ready();
    ring_access(1, address, value, status, data, answered);
    if (!answered) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    say($sformatf("%s: status %0d", what, status));
    if (status == 0) begin
      expect_reg(address, value, what);
    end else if (status == 1) begin
      reg_read(address, data);
      if (data !== old_value) begin
        fail($sformatf("%s: status 1, yet the register changed from %h to %h", what, old_value, data));
      end
    end else begin
      fail($sformatf("%s: status %0d", what, status));
    end
  endtask

  task automatic test_resets();
    logic [32*18-1:0] set_a;
    logic [31:0] word;
    int status;
    logic [31:0] data;
    bit answered;
    start_up(0);
    set_a = mild_coefficients(1.0);
    source_mode = SOURCE_RANDOM;
    host_build(set_a, "set A");
    command_swap("swap to set A");
    set_bypass(0);

    // Core reset alone while streaming
    say("core reset while streaming, samples during the reset and in the first cycle after it");
    stream(VALID_FULL, -1);
    repeat (300) @(posedge core_clk);
    drive_in_reset = 1;
    core_reset_pulse(RESET_CORE_CYCLES);
    repeat (200) @(posedge core_clk);
    stream_stop_drained();
    drive_in_reset = 0;
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");
    expect_status(0, 0, 0, 0, "STATUS after the core reset");
    expect_reg(ADDR_COEFFICIENT, 32'h0, "COEFFICIENT after the core reset");

    // Ring accesses while the core is held in reset
    say("ring accesses while the core is in reset");
    core_edge_reset(1'b0);
    repeat (100) @(posedge core_clk);
    ring_access(0, ADDR_CONTROL, 32'h0, status, data, answered);
    if (!answered || status != 1) begin
      fail($sformatf("read in core reset: answered %0d status %0d", answered, status));
    end
    ring_access(1, ADDR_GAP_LIMIT, 32'h55, status, data, answered);
    if (!answered || status != 1) begin
      fail($sformatf("write in core reset: answered %0d status %0d", answered, status));
    end
    ring_access(1, ADDR_CAPTURE_OFFSET, 32'h21, status, data, answered);
    if (!answered || status != 1) begin
      fail($sformatf("write in core reset: answered %0d status %0d", answered, status));
    end
    core_edge_reset(1'b1);
    access_after_reset(ADDR_CAPTURE_TIMEOUT, 32'h1234, 32'(CAPTURE_TIMEOUT_RESET), "first access after the core reset");
    request_before_second_edge();
    expect_reg(ADDR_GAP_LIMIT, 32'(GAP_LIMIT_RESET), "GAP_LIMIT written during the core reset");
    expect_reg(ADDR_CAPTURE_OFFSET, 32'h0, "CAPTURE_OFFSET written during the core reset");

    // Core reset during an update, in capture and in correlation, with both banks loaded
    host_build(set_a, "set A");
    command_swap("swap to set A");
    host_build(mild_coefficients(-1.0), "set B");
    command_swap("swap to set B");
    core_reset_during_update(PHASE_CAPTURE);
    core_reset_during_update(PHASE_CORRELATION);
    host_build(set_a, "set A after the resets");
    command_swap("swap after the resets");

    // Ring reset alone during accesses, with the transmit path running
    set_bypass(0);
    stream(VALID_RATE, -1);
    for (int position = 0; position < 2 * frame_bytes; position++) begin
      ring_reset_during_access(position);
    end

    // Bytes inside the ring reset window are dropped
    say("ring bytes during the ring reset are dropped");
    reg_read(ADDR_GAP_LIMIT, data);
    ring_edge_resets(1'b1, 1'b0);
    begin
      logic [7:0] frame [6];
      frame[0] = 8'h80;
      frame[1] = 8'h12;
      frame[2] = 8'h34;
      frame[3] = 8'h56;
      frame[4] = 8'h78;
      frame[5] = 8'h9a;
      queue_ring_frame(frame);
    end
    repeat (3) @(posedge ring_clk);
    ring_edge_resets(1'b1, 1'b1);
    say("a request straight after dropped bytes, with no idle cycle, is not taken");
    begin
      logic [7:0] frame [6];
      frame[0] = 8'h40;
      frame[1] = ADDR_GAP_LIMIT;
      frame[2] = 8'h21;
      frame[3] = 8'h03;
      frame[4] = 8'h00;
      frame[5] = 8'h00;
      wait_ring_ready();
      queue_ring_frame(frame);
    end
    expect_silence(40, "bytes during the ring reset and a request right after them");
    expect_reg(ADDR_GAP_LIMIT, data, "GAP_LIMIT after a request with no idle cycle before it");

    // Both resets together at the minimum length
    say("both resets together at the minimum length");
    stream(VALID_RATE, -1);
    repeat (100) @(posedge core_clk);
    ring_reset_pulse(1'b1, 3);
    access_after_reset(ADDR_GAP_LIMIT, 32'h0777, 32'(GAP_LIMIT_RESET), "first access after both resets");
    stream_stop_drained();
    expect_status(0, 0, 0, 0, "STATUS after both resets");
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after both resets");

    // Core reset alone at the minimum length, started at a ring edge
    say("core reset alone at the minimum length");
    reg_write(ADDR_CONTROL, 32'h0);
    ref_bypass = 0;
    stream(VALID_RATE, -1);
    repeat (50) @(posedge core_clk);
    ring_edge_resets(1'b0, 1'b1);
    repeat (3) @(posedge ring_clk);
    ring_edge_resets(1'b1, 1'b1);
    repeat (100) @(posedge core_clk);
    stream_stop_drained();
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after the core reset");

    // Ring reset alone at the minimum length
    say("ring reset alone at the minimum length");
    reg_write(ADDR_GAP_LIMIT, 32'h0099);
    stream(VALID_RATE, -1);
    ring_reset_pulse(1'b0, 3);
    access_after_reset(ADDR_CAPTURE_OFFSET, 32'h44, 32'hffff_ffff, "first access after the ring reset");
    expect_reg(ADDR_GAP_LIMIT, 32'h0099, "GAP_LIMIT kept through the ring reset");
    stream_stop_drained();

    // Sweep the core reset over a ring-to-core transfer
    say("core reset swept over a ring write");
    for (int offset = 0; offset < 96; offset++) begin
      core_reset_in_transfer(offset);
    end
  endtask

  // Wait for the first cycle in which both sides take a request
  // The frame is queued at a falling edge, so its first byte is sampled exactly three ring cycles after the
  // ring reset's release was first seen.
  task automatic wait_ring_ready();
    while (core_reset_seen || cycle < reset_rise_edge + 3) begin
      @(posedge core_clk);
    end
    @(negedge ring_clk);
    while (ring_reset_seen || ring_cycle < ring_rise_edge + 1) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic core_reset_during_update(int phase);
    logic [31:0] word;
    say($sformatf("core reset during an update, phase %0d", phase));
    feedback_mode = FEEDBACK_RANDOM;
    stream_stop_drained();
    reg_write(ADDR_COMMAND, 32'h1);
    wait_busy(-1, word);
    stream(VALID_RATE, -1);
    wait_busy(phase, word);
    core_reset_pulse(RESET_CORE_CYCLES);
    stream_stop_drained();
    feedback_mode = FEEDBACK_OFF;
    expect_status(0, 0, 0, 0, $sformatf("after a core reset in phase %0d", phase));
    expect_reg(ADDR_UPDATE_CYCLES, 32'h0, $sformatf("UPDATE_CYCLES after a core reset in phase %0d", phase));
    say("bank 0 keeps its table through the reset");
    set_bypass(0);
    stream_finish(VALID_RATE, 600);
  endtask

  // Ring reset at one position of an access
  task automatic ring_reset_during_access(int position);
    logic [7:0] request [6];
    logic [31:0] value;
    logic [31:0] old_value;
    value = 32'h100 + 32'(position);
    old_value = (position == 0) ? 32'hffff_ffff : 32'h100 + 32'(position - 1);
    request[0] = 8'h40;
    request[1] = ADDR_GAP_LIMIT;
    request[2] = value[7:0];
    request[3] = value[15:8];
    request[4] = 8'h00;
    request[5] = 8'h00;
    if (position == 0) begin
      reg_write(ADDR_GAP_LIMIT, 32'h0ff);
      old_value = 32'h0ff;
    end
    queue_ring_frame(request);
    repeat (2 + 2 * position) @(posedge ring_clk);
    ring_edge_resets(1'b1, 1'b0);
    ring_send_queue.delete();
    repeat (3) @(posedge ring_clk);
    ring_edge_resets(1'b1, 1'b1);
    access_after_reset(ADDR_CAPTURE_OFFSET, 32'(position), 32'hffff_ffff,
                       $sformatf("first access after a ring reset at ring cycle %0d of a write", 2 + 2 * position));
    reg_read(ADDR_GAP_LIMIT, value);
    repeat (30) @(posedge ring_clk);
    expect_reg(ADDR_GAP_LIMIT, value, "GAP_LIMIT is not written again after the ring reset");
    reg_write(ADDR_GAP_LIMIT, 32'h100 + 32'(position));
  endtask

  // A request complete at the first ring edge after a core release is answered with status 1
  // The release is made by the core side about 4 ns before that edge, clear of both clocks' setup windows.
  task automatic request_before_second_edge();
    logic [7:0] request [6];
    int waited;
    say("a request whose last byte comes at the first ring edge after the core reset's release");
    write_frame(request, 8'h40, ADDR_GAP_LIMIT, 32'h0321);
    core_edge_reset(1'b0);
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    @(negedge ring_clk);
    queue_ring_frame(request);
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    core_edge_reset(1'b1);
    waited = 0;
    while (ring_received.size() < 6 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (2) @(posedge ring_clk);
    if (ring_received.size() != 6) begin
      fail($sformatf("%0d ring bytes for one request at the core reset's release", ring_received.size()));
    end else if (ring_received[0] !== 8'hc1 || ring_received[1] !== ADDR_GAP_LIMIT) begin
      fail($sformatf("request complete before the second ring edge after the release: response %h %h, expected status 1",
                     ring_received[0], ring_received[1]));
    end
    if (ring_sent_edge.size() > 0 && ring_received_edge.size() > 0) begin
      say($sformatf("last request byte at ring cycle %0d, core release at %0.1f ns", ring_sent_edge[$], core_side_release_ns));
    end
    ring_received.delete();
    ring_received_edge.delete();
    wait_ring_ready();
    expect_reg(ADDR_GAP_LIMIT, 32'(GAP_LIMIT_RESET), "GAP_LIMIT after a request answered with status 1");
  endtask

  // Core reset at one cycle of a ring write
  task automatic core_reset_in_transfer(int offset);
    real reset_start_ns;
    logic [7:0] request [6];
    int status;
    logic [31:0] data;
    bit answered;
    request[0] = 8'h40;
    request[1] = ADDR_GAP_LIMIT;
    request[2] = 8'(offset + 1);
    request[3] = 8'h5a;
    request[4] = 8'h00;
    request[5] = 8'h00;
    fork
      ring_access(1, ADDR_GAP_LIMIT, {16'h0, 8'h5a, 8'(offset + 1)}, status, data, answered);
      begin
        // Count the request's bytes at the pin; the sixth is sampled at this edge
        for (int position = 0; position < frame_bytes; position++) begin
          @(posedge ring_clk iff ring_in_valid === 1'b1);
        end
        repeat (offset) @(negedge core_clk);
        reset_start_ns = $realtime;
        core_reset_core_request = 1'b0;
        repeat (RESET_CORE_CYCLES) @(negedge core_clk);
        core_reset_core_request = 1'b1;
      end
    join
    if (offset % 16 == 0) begin
      say($sformatf("core reset %0d cycles after the last request byte (at %0.1f ns, last byte sent at %0.1f ns): write status %0d at %0.1f ns",
                    offset, reset_start_ns, last_sent_ns, status, host_done_ns));
    end
    if (!answered) begin
      fail($sformatf("no response to a write with a core reset %0d cycles after its last byte", offset));
    end else if (status != 0 && status != 1) begin
      fail($sformatf("status %0d with a core reset %0d cycles after the last byte", status, offset));
    end
    while (core_reset_seen || cycle < reset_rise_edge + 3) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge ring_clk);
    ring_access(0, ADDR_GAP_LIMIT, 32'h0, status, data, answered);
    if (!answered || status != 0) begin
      fail($sformatf("read after a core reset at offset %0d: answered %0d status %0d", offset, answered, status));
    end else if (data !== 32'(GAP_LIMIT_RESET)) begin
      fail($sformatf("core reset %0d cycles after the last byte of a write: GAP_LIMIT %h after the reset", offset,
                     data));
    end
  endtask

  // Random start, stage 9 alone, core reset mid-capture then a full update
  task automatic test_start();
    logic [31:0] word;
    real msps;
    start_up(1);
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after reset from a random state");
    expect_status(0, 0, 0, 0, "STATUS after reset from a random state");
    expect_reg(ADDR_GAP_LIMIT, 32'(GAP_LIMIT_RESET), "GAP_LIMIT after reset from a random state");

    say("core reset with only stage 9 valid");
    source_mode = SOURCE_RANDOM;
    for (int trial = 0; trial < frame_bytes - 3; trial++) begin
      longint stage_nine_edge;
      stream(VALID_FULL, 1);
      while (expected_outputs.size() == 0) begin
        @(negedge core_clk);
      end
      stage_nine_edge = expected_outputs[0].input_edge + LATENCY - 1;
      while (cycle < stage_nine_edge - 1) begin
        @(negedge core_clk);
      end
      core_reset_core_request = 1'b0;
      repeat (RESET_CORE_CYCLES + trial) @(negedge core_clk);
      core_reset_core_request = 1'b1;
      repeat (20) @(posedge core_clk);
      stream_finish(VALID_FULL, 1);
    end

  endtask

  // Install table sets A (active) and B (armed in the idle bank)
  task automatic install_active_and_armed(output logic [32*18-1:0] set_b);
    logic [32*18-1:0] set_a;
    set_a = mild_coefficients(1.0);
    set_b = mild_coefficients(-1.0);
    source_mode = SOURCE_RANDOM;
    host_build(set_a, "set A");
    command_swap("swap to set A");
    set_bypass(0);
    host_build(set_b, "set B, left armed");
  endtask

  // Check that set B is still armed and swaps in unchanged
  task automatic check_armed_set(logic [32*18-1:0] set_b, int error, string what);
    expect_coefficients(set_b, what);
    check_armed_tables(error, what);
  endtask

  task automatic check_armed_tables(int error, string what);
    expect_status(0, 1, ref_bank, error, what);
    command_swap($sformatf("swap after %s", what));
    stream_finish(VALID_RATE, 800);
  endtask

  // One update that must end in the solver
  task automatic failing_solution(int mode, int error, string what);
    logic [31:0] word;
    longint start;
    say(what);
    feedback_mode = mode;
    feedback_delay = 6;
    stream_stop_drained();
    start = cycle;
    reg_write(ADDR_COMMAND, 32'h1);
    wait_busy(PHASE_CAPTURE, word);
    stream(VALID_RATE, 1400);

    // Write every coefficient while the update runs; all must be ignored
    for (int index = 0; index < coefficient_count; index++) begin
      reg_write(ADDR_COEFFICIENT + 8'(index), 32'h4040_0000 + 32'(index));
    end
    reg_read(ADDR_STATUS, word);
    if (word[0] !== 1'b1) begin
      fail($sformatf("%s: the update ended before the coefficient writes did", what));
    end
    wait_not_busy(start, UPDATE_LIMIT, word);
    say($sformatf("update ended after %0d cycles: %s", cycle - start, status_text(word)));
    ref_error = int'(word[10:8]);
    stream_stop_drained();
    feedback_mode = FEEDBACK_OFF;
    if (int'(word[10:8]) != error) begin
      fail($sformatf("%s: %s, expected error %0d", what, status_text(word), error));
    end
    check_solver_trace(error == ERROR_ENERGY_FLOOR ? SCHEDULE_FLOOR : SCHEDULE_PIVOT, what);
  endtask

  task automatic test_solver();
    logic [32*18-1:0] set_b;
    logic [32*18-1:0] set_c;
    logic [31:0] word;
    real unused;
    start_up(0);

    // Update on feedback at the rounding edges of the basis terms
    load_case("tests/cases/solver.hex");
    install_case_tables();
    feedback_mode = FEEDBACK_CASE;
    source_mode = SOURCE_CASE;
    frame_mode = FRAME_NONE;
    stream_finish(VALID_RATE, case_resume);
    case_update(0, case_segment, 0, word, unused);

    // Update with every pivot between 2^127 and 2^128, so the reciprocals underflow to zero
    case_update(1, 1400, 0, word, unused);
    reg_write(ADDR_LOAD_RATIO, LOAD_RATIO_RESET);
    stream_stop_drained();
    feedback_mode = FEEDBACK_OFF;
    source_mode = SOURCE_RANDOM;
    check_armed_tables(ERROR_NONE, "the update with the extreme load");

    // First pivots exactly at half a negative load, which passes, and one step below it, which aborts
    load_case("tests/cases/boundary.hex");
    source_index = 0;
    rate_phase = 0;
    install_case_tables();
    feedback_mode = FEEDBACK_CASE;
    source_mode = SOURCE_CASE;
    stream_finish(VALID_RATE, case_resume);
    case_update(0, case_segment, 0, word, unused);
    case_update(1, 1400, 0, word, unused);
    reg_write(ADDR_LOAD_RATIO, LOAD_RATIO_RESET);
    stream_stop_drained();
    feedback_mode = FEEDBACK_OFF;
    source_mode = SOURCE_RANDOM;

    // Solver errors, with set B armed
    install_active_and_armed(set_b);
    failing_solution(FEEDBACK_ZERO, ERROR_ENERGY_FLOOR, "update with all-zero feedback");
    check_armed_set(set_b, ERROR_ENERGY_FLOOR, "zero feedback");

    // A load of -20 times the mean diagonal takes the first pivot below half the load
    // The first pivot is A[0][0] plus the load, and A[0][0] is at most 9 times the mean, so it stays below
    // -10 times the mean whatever the feedback.
    set_c = mild_coefficients(1.0);
    host_build(set_c, "set C, left armed");
    reg_write(ADDR_LOAD_RATIO, real_to_fp32(-20.0));
    failing_solution(FEEDBACK_RANDOM, ERROR_PIVOT, "update with a load ratio of -20");
    reg_write(ADDR_LOAD_RATIO, LOAD_RATIO_RESET);
    check_armed_set(set_c, ERROR_PIVOT, "a pivot below half the load");
  endtask

  // One capture that must fail
  task automatic failing_capture(int error, longint stop_after, longint pause, string what);
    logic [31:0] word;
    longint start;
    say(what);
    feedback_mode = FEEDBACK_RANDOM;
    feedback_delay = 6;
    feedback_stop_index = 64'h7fff_ffff_ffff_ffff;
    stream_stop_drained();
    start = cycle;
    reg_write(ADDR_COMMAND, 32'h1);
    wait_busy(PHASE_CAPTURE, word);
    if (error == ERROR_FB_GAP) begin
      feedback_stop_index = source_index + stop_after;
      stream(VALID_RATE, -1);
    end else if (error == ERROR_TX_GAP && stop_after > 0) begin
      stream_finish(VALID_RATE, stop_after);
      if (pause > 0) begin
        repeat (pause) @(posedge core_clk);
        stream(VALID_RATE, -1);
      end
    end else begin
      stream(VALID_RATE, -1);
    end
    wait_not_busy(start, UPDATE_LIMIT, word);
    say($sformatf("ended after %0d cycles: %s", cycle - start, status_text(word)));
    stream_stop_drained();
    feedback_mode = FEEDBACK_OFF;
    feedback_stop_index = 64'h7fff_ffff_ffff_ffff;
    ref_error = int'(word[10:8]);
    if (int'(word[10:8]) != error || word[1] !== 1'b1 || int'(word[2]) != ref_bank) begin
      fail($sformatf("%s: %s, expected error %0d with the swap still armed", what, status_text(word), error));
    end
  endtask

  task automatic test_capture_errors();
    logic [32*18-1:0] set_b;
    start_up(0);
    install_active_and_armed(set_b);
    failing_capture(ERROR_TX_GAP, 600, 1000, "transmit stopped at capture sample 600 for 1,000 cycles");
    failing_capture(ERROR_TX_GAP, 600, 0, "transmit stopped at capture sample 600 for good");
    failing_capture(ERROR_FB_GAP, 600, 0, "feedback stopped at capture sample 600");
    reg_write(ADDR_CAPTURE_TIMEOUT, 32'd900);
    failing_capture(ERROR_CAPTURE_TIMEOUT, 0, 0, "capture timeout of 900 cycles");
    reg_write(ADDR_CAPTURE_TIMEOUT, 32'(CAPTURE_TIMEOUT_RESET));
    reg_write(ADDR_GAP_LIMIT, 32'd0);
    failing_capture(ERROR_TX_GAP, 0, 0, "gap limit 0 at 983.04 Msps");
    reg_write(ADDR_GAP_LIMIT, 32'(GAP_LIMIT_RESET));
    check_armed_set(set_b, ERROR_TX_GAP, "the failed captures");
  endtask


  // Tests, each in its own process
  event tests_go;
  bit test_done;

  initial begin : run_workload
    @(tests_go);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_idle
    @(tests_go);
    if (test_name == "idle") begin
      test_idle();
      test_done = 1;
    end
  end

  initial begin : run_transmit
    @(tests_go);
    if (test_name == "transmit") begin
      test_transmit();
      test_done = 1;
    end
  end

  initial begin : run_ring
    @(tests_go);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1;
    end
  end

  initial begin : run_resets
    @(tests_go);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin : run_commands
    @(tests_go);
    if (test_name == "commands") begin
      test_commands();
      test_done = 1;
    end
  end

  initial begin : run_start
    @(tests_go);
    if (test_name == "start") begin
      test_start();
      test_done = 1;
    end
  end

  initial begin : run_solver
    @(tests_go);
    if (test_name == "solver") begin
      test_solver();
      test_done = 1;
    end
  end

  initial begin : run_capture_errors
    @(tests_go);
    if (test_name == "capture_errors") begin
      test_capture_errors();
      test_done = 1;
    end
  end

  initial begin : run_unknown
    @(tests_go);
    if (!(test_name inside {"workload", "idle", "transmit", "ring", "commands", "resets", "start",
                            "solver", "capture_errors"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 600000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: no end after %0d ns", limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    error_count = 0;
    error_print_limit = 40;
    void'($value$plusargs("max_errors=%d", error_print_limit));
    test_done = 0;
    table_size = 192;
    coefficient_count = COEFFICIENT_WORDS;
    frame_bytes = 6;
    max_hops = 63;
    walk_patterns = 4;
    cycle = 0;
    core_side_release_ns = -1.0;
    ring_cycle = 0;
    core_reset_seen = 0;
    core_checks_on = 0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    ring_reset_seen = 0;
    ring_checks_on = 0;
    ring_fall_edge = 0;
    ring_rise_edge = 0;
    valid_mode = VALID_OFF;
    valid_percent = 50;
    source_mode = SOURCE_RANDOM;
    frame_mode = FRAME_NONE;
    frame_period = 64;
    frames_allowed = 0;
    samples_left = -1;
    source_index = 0;
    probe_base = 0;
    drive_in_reset = 0;
    rate_phase = 0;
    table_known[0] = 0;
    table_known[1] = 0;
    dual_switched = 0;
    dual_switch_index = 0;
    dual_ambiguous = 0;
    swaps_seen = 0;
    outputs_seen = 0;
    latency_max = 0;
    latency_min = 1000;
    saturated_outputs = 0;
    output_errors = 0;
    feedback_mode = FEEDBACK_OFF;
    feedback_in_reset = 0;
    feedback_delay = 6;
    feedback_stop_index = 64'h7fff_ffff_ffff_ffff;
    feedback_sent = 0;
    last_update_cycles = 0;
    probes_checked = 0;
    build_window = 0;
    build_writes = 0;
    build_last_write = -100;
    cap_quiet = 1;
    corr_quiet = 1;
    solve_quiet = 1;
    corr_end_edge = -100;
    corr_end_count = 0;
    command_queued_cycle = -1;
    corr_previous_write = 0;
    corr_previous_addr = '0;
    solver_trace_on = 0;
    table_edges_checked = 0;
    for (int gate = 0; gate < 4; gate++) begin
      gate_edges_checked[gate] = 0;
    end
    $readmemh("tests/cases/solver_schedule.hex", schedule_words);
    case_tx_count = 1;
    case_fb_count = 0;
    reset_reference();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    tx_in_valid = 1'b0;
    tx_in_frame = 1'b0;
    tx_in_i = '0;
    tx_in_q = '0;
    fb_in_valid = 1'b0;
    fb_in_i = '0;
    fb_in_q = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    core_reset_by_core = 1'b1;
    core_reset_core_request = 1'b1;
    core_reset_by_ring = 1'b0;
    core_reset_ring_request = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_request = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (test_name == "start") begin
      core_reset_by_ring = 1'b1;
      core_reset_ring_request = 1'b1;
      ring_rst_n = 1'b1;
      ring_reset_request = 1'b1;
    end
    say($sformatf("seed %0d", seed));

    -> tests_go;
    wait (test_done);

    // Drain and report
    stream_stop_drained();
    repeat (20) @(posedge core_clk);
    if (expected_outputs.size() != 0) begin
      fail($sformatf("%0d outputs never seen", expected_outputs.size()));
    end
    say($sformatf("probes: %0d edges judged at the tables, gates judged at %0d, %0d, %0d and %0d edges, %0d ends of a correlation",
                  table_edges_checked, gate_edges_checked[0], gate_edges_checked[1], gate_edges_checked[2],
                  gate_edges_checked[3], corr_end_count));
    say($sformatf("%0d outputs checked, %0d output errors, %0d errors in all", outputs_seen, output_errors,
                  error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
