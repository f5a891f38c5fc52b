// DPD corner-case testbench
`timescale 1ns/1ps

module dpd_corner_tb;
  import dpd_tb_pkg::*;

  // Register map
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CAPTURE_OFFSET = 8'h03;
  localparam logic [7:0] ADDR_GAP_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_ENERGY_FLOOR = 8'h06;
  localparam logic [7:0] ADDR_LOAD_RATIO = 8'h07;
  localparam logic [7:0] ADDR_SATURATED = 8'h08;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_COEFFICIENT = 8'h10;

  localparam logic [31:0] COMMAND_UPDATE = 32'd1;
  localparam logic [31:0] COMMAND_BUILD = 32'd2;
  localparam logic [31:0] COMMAND_SWAP = 32'd4;

  localparam int LATENCY = 9;
  localparam int SAMPLES = 1024;
  localparam int UPDATE_LIMIT = 65000;
  localparam int RING_TIMEOUT = 300;

  // Case file layout
  localparam logic [31:0] CASE_MAGIC = 32'h0d9d_0002;
  localparam int CASE_UPDATES = 16;
  localparam int CASE_STRIDE = 4096;
  localparam int CASE_COEFFICIENTS = 6;
  localparam int CASE_TRANSMIT = 32;
  localparam int CASE_FEEDBACK = CASE_TRANSMIT + SAMPLES;
  localparam int KIND_CONVERSION = 0;
  localparam int KIND_PIVOT = 1;
  localparam int KIND_IDLE = 2;
  localparam int CASE_OFFSET = 5;
  localparam int CASE_LEAD = 24;
  localparam int CASE_SAMPLES = 25;
  localparam int CASE_PLAN = 26;
  localparam int CASE_GAP_START = 27;
  localparam int CASE_GAP_CYCLES = 28;
  localparam int CASE_PLAN_FEEDBACK = 1600;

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

  // Clocks
  real core_period_ns;
  real core_high_ns;

  initial begin
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(core_period_ns - core_high_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // Ring clock, free-running or locked
  // Locked, a ring period is RING_RATIO core cycles plus any that ring_delay_cycles adds to the next low phase,
  // and every ring edge comes a third of the high phase after a core_clk edge. A delay of n core cycles then
  // moves every later access by exactly n core cycles.
  localparam int RING_RATIO = 11;
  localparam int RING_LOW_CYCLES = 5;

  bit ring_locked;
  int ring_delay_cycles;

  initial begin : ring_clock
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
      if (ring_locked && !ring_clk) begin
        break;
      end
    end
    forever begin
      repeat (RING_LOW_CYCLES + ring_delay_cycles) @(posedge core_clk);
      ring_delay_cycles = 0;
      #(core_high_ns / 3.0);
      ring_clk = 1'b1;
      repeat (RING_RATIO - RING_LOW_CYCLES) @(posedge core_clk);
      #(core_high_ns / 3.0);
      ring_clk = 1'b0;
    end
  end

  // Bookkeeping
  string test_name;
  int error_count;
  int seed;
  longint watchdog_ns;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR [%0.3f ns] %s: %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void say(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Stops a run that hangs
  initial begin
    watchdog_ns = 2_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    $display("ERROR [%0.3f ns] watchdog: the run did not end", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Transmit plan, one entry a cycle
  typedef struct {
    bit valid;
    bit frame;
    bit taken;
    logic [27:0] sample;
    bit feedback;
    logic [23:0] feedback_sample;
  } plan_t;

  typedef struct {
    longint cycle;
    logic [27:0] value;
    longint index;
  } expected_t;

  typedef struct {
    longint cycle;
    logic [23:0] sample;
  } feedback_t;

  plan_t transmit_plan [$];
  expected_t expected_outputs [$];
  feedback_t feedback_plan [$];

  // Feedback of each plan cycle as {valid, q, i}, then valid filler while feedback_always is set
  logic [24:0] feedback_stream [$];
  bit feedback_always;

  longint cycle;
  longint samples_taken;
  longint outputs_seen;
  bit outputs_checked;

  // Transmit reference
  logic [27:0] table_entries [2][3][64];
  bit table_known [2];
  int ref_bank;
  bit ref_bypass;
  logic [27:0] history [2];

  function automatic logic [27:0] reference_output(logic [27:0] sample);
    logic [28*3-1:0] samples;
    logic [28*3-1:0] gains;
    bit clipped;
    if (ref_bypass) begin
      return sample;
    end
    if (!table_known[ref_bank]) begin
      fail($sformatf("bench: an output from bank %0d, whose tables the bench does not know", ref_bank));
    end
    samples = {history[1], history[0], sample};
    gains = {table_entries[ref_bank][2][magnitude_bin(history[1])],
             table_entries[ref_bank][1][magnitude_bin(history[0])],
             table_entries[ref_bank][0][magnitude_bin(sample)]};
    // Pass the clip flag's output where the package has it (1.1 and later)
`ifdef DPD_TB_CLIP_FLAG
    return predistort(samples, gains, clipped);
`else
    return predistort(samples, gains);
`endif
  endfunction

  task automatic reset_reference();
    ref_bank = 0;
    ref_bypass = 1;
    history[0] = '0;
    history[1] = '0;
    expected_outputs.delete();
  endtask

  // Core side: judge the outputs of the cycle that ends, then drive the next one
  always @(posedge core_clk) begin : core_side
    plan_t entry;
    expected_t expected;
    logic [27:0] seen;
    logic [23:0] feedback;
    logic streamed;
    cycle = cycle + 1;

    // Outputs of cycle - 1
    if (outputs_checked) begin
      if ($isunknown(tx_out_valid)) begin
        fail("tx_out_valid is unknown");
      end
      while (expected_outputs.size() > 0 && expected_outputs[0].cycle < cycle - 1) begin
        expected = expected_outputs.pop_front();
        fail($sformatf("sample %0d, due in cycle %0d, never left", expected.index, expected.cycle));
      end
      if (tx_out_valid === 1'b1) begin
        seen = {tx_out_q, tx_out_i};
        if (expected_outputs.size() == 0 || expected_outputs[0].cycle != cycle - 1) begin
          fail($sformatf("unexpected output %h in cycle %0d", seen, cycle - 1));
        end else begin
          expected = expected_outputs.pop_front();
          if (seen !== expected.value) begin
            fail($sformatf("sample %0d: output %h, expected %h", expected.index, seen, expected.value));
          end
          outputs_seen++;
        end
      end
    end

    // Inputs of this cycle
    entry = '{valid: 1'b0, frame: 1'b0, taken: 1'b0, sample: 28'($urandom), feedback: 1'b0,
              feedback_sample: '0};
    if (transmit_plan.size() > 0) begin
      entry = transmit_plan.pop_front();
    end
    if (entry.valid && entry.taken) begin
      expected.cycle = cycle + LATENCY;
      expected.value = reference_output(entry.sample);
      expected.index = samples_taken;
      expected_outputs.push_back(expected);
      history[1] = history[0];
      history[0] = entry.sample;
      samples_taken++;
    end
    if (entry.feedback) begin
      feedback_plan.push_back('{cycle: cycle + LATENCY, sample: entry.feedback_sample});
    end
    tx_in_valid <= entry.valid;
    tx_in_frame <= entry.frame;
    tx_in_i <= entry.sample[13:0];
    tx_in_q <= entry.sample[27:14];

    // Feedback of the plan, beside its output sample, or filler
    feedback = 24'($urandom);
    if (feedback_stream.size() > 0) begin
      {streamed, feedback} = feedback_stream.pop_front();
      fb_in_valid <= streamed;
    end else if (feedback_plan.size() > 0 && feedback_plan[0].cycle == cycle) begin
      feedback = feedback_plan[0].sample;
      void'(feedback_plan.pop_front());
      fb_in_valid <= 1'b1;
    end else begin
      fb_in_valid <= feedback_always;
    end
    fb_in_i <= feedback[11:0];
    fb_in_q <= feedback[23:12];
  end

  // Gated clocks: every gate gate's clock pin and gated clock rise only at a rising edge of core_clk
  // The probes stamp their edges, which are judged halfway through the high phase after each core_clk edge.
  localparam int GATES_MIN = 4;

  bit gates_checked;
  longint gate_edges_checked;
  realtime gate_checked_ns;

  always @(posedge core_clk) begin : gate_side
    realtime edge_ns;
    edge_ns = $realtime;
    #(core_high_ns / 2.0);
    if (gates_checked) begin
      for (int gate = 0; gate < dpd_corner_probe_pkg::gate_cells && gate < dpd_corner_probe_pkg::CELLS; gate++) begin
        if (dpd_corner_probe_pkg::clock_rise_ns[gate] != edge_ns) begin
          fail($sformatf("clock-gate cell %0d: clock pin last rose at %0.3f ns, not with core_clk at %0.3f ns", gate,
                         dpd_corner_probe_pkg::clock_rise_ns[gate], edge_ns));
        end
        if (dpd_corner_probe_pkg::gated_rise_ns[gate] > gate_checked_ns
            && dpd_corner_probe_pkg::gated_rise_ns[gate] != edge_ns) begin
          fail($sformatf("clock-gate cell %0d: gated clock rose at %0.3f ns, between core_clk edges", gate,
                         dpd_corner_probe_pkg::gated_rise_ns[gate]));
        end
      end
      gate_edges_checked++;
    end
    gate_checked_ns = $realtime;
  end

  // Queue transmit entries, from a falling edge so that the next rising edge takes the first
  task automatic queue_sample(logic [27:0] sample, bit taken);
    transmit_plan.push_back('{valid: 1'b1, frame: 1'b0, taken: taken, sample: sample, feedback: 1'b0,
                              feedback_sample: '0});
  endtask

  task automatic queue_idle(int cycles);
    repeat (cycles) begin
      transmit_plan.push_back('{valid: 1'b0, frame: 1'b0, taken: 1'b0, sample: 28'($urandom), feedback: 1'b0,
                                feedback_sample: '0});
    end
  endtask

  task automatic wait_drained();
    while (transmit_plan.size() > 0 || expected_outputs.size() > 0 || feedback_plan.size() > 0
           || feedback_stream.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (4) @(negedge core_clk);
  endtask

  // Ring side
  typedef struct {
    bit valid;
    logic [7:0] data;
  } ring_slot_t;

  ring_slot_t ring_send [$];
  logic [7:0] ring_received [$];

  always @(posedge ring_clk) begin : ring_side
    ring_slot_t slot;
    if (ring_out_valid === 1'b1) begin
      ring_received.push_back(ring_out_data);
    end
    slot = '{valid: 1'b0, data: 8'($urandom)};
    if (ring_send.size() > 0) begin
      slot = ring_send.pop_front();
    end
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.data;
  end

  // One ring access; an idle cycle ahead of the header lets the node take it
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data);
    logic [7:0] frame [6];
    int waited;
    frame = '{{1'b0, write, 6'd0}, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    ring_received.delete();
    ring_send.push_back('{valid: 1'b0, data: 8'h00});
    for (int position = 0; position < 6; position++) begin
      ring_send.push_back('{valid: 1'b1, data: frame[position]});
    end
    status = -1;
    read_data = '0;
    waited = 0;
    while (ring_received.size() < 6 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    @(posedge ring_clk);
    if (ring_received.size() != 6) begin
      fail($sformatf("%0d ring bytes in answer to the %s of %h", ring_received.size(), write ? "write" : "read",
                     address));
      return;
    end
    if (ring_received[0][7:6] !== {1'b1, write} || ring_received[1] !== address) begin
      fail($sformatf("response %h %h to the %s of %h", ring_received[0], ring_received[1],
                     write ? "write" : "read", address));
    end
    status = int'(ring_received[0][5:0]);
    read_data = {ring_received[5], ring_received[4], ring_received[3], ring_received[2]};
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    int status;
    logic [31:0] echo;
    ring_access(1'b1, address, data, status, echo);
    if (status != 0) begin
      fail($sformatf("write of %h answered with status %0d", address, status));
    end else if (echo !== data) begin
      fail($sformatf("write response to %h carries %h, written %h", address, echo, data));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int status;
    ring_access(1'b0, address, '0, status, data);
    if (status != 0) begin
      fail($sformatf("read of %h answered with status %0d", address, status));
    end
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // STATUS fields: busy, armed, active bank, phase, error
  task automatic expect_status(bit busy, bit armed, int bank, int error, string what);
    logic [31:0] word;
    reg_read(ADDR_STATUS, word);
    if (word[0] !== busy || word[1] !== armed || word[2] !== 1'(bank) || word[10:8] !== 3'(error)) begin
      fail($sformatf("%s: STATUS %h, expected busy %0d armed %0d bank %0d error %0d", what, word, busy, armed,
                     bank, error));
    end
  endtask

  task automatic wait_not_busy(input longint limit_cycles, output logic [31:0] word, input string what);
    longint start;
    start = cycle;
    do begin
      repeat (2000) @(posedge core_clk);
      reg_read(ADDR_STATUS, word);
    end while (word[0] === 1'b1 && cycle - start < limit_cycles);
    if (word[0] !== 1'b0) begin
      fail($sformatf("%s: still busy after %0d cycles", what, cycle - start));
    end
  endtask

  // Start-up: both resets at once, released clear of their clock edges
  task automatic start_up();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tx_in_valid = 1'b0;
    fb_in_valid = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_reference();
    repeat (5) @(posedge ring_clk);
    outputs_checked = 1;
    gates_checked = 1;
    say($sformatf("out of reset, %0d clock-gate cells probed", dpd_corner_probe_pkg::gate_cells));
    if (dpd_corner_probe_pkg::gate_cells < GATES_MIN) begin
      fail($sformatf("%0d clock-gate cells probed, at least %0d expected", dpd_corner_probe_pkg::gate_cells,
                     GATES_MIN));
    end
  endtask

  // Coefficients and tables
  function automatic logic [32*18-1:0] coefficient_set(real scale);
    logic [32*18-1:0] words;
    real values [18];
    values = '{1.0, 0.25 * scale, -0.5 * scale, 0.125, 0.25, -0.375 * scale,
               0.0625 * scale, -0.03125, 0.0, 0.015625 * scale, 0.03125, 0.0,
               -0.03125 * scale, 0.015625, 0.0078125, 0.0, 0.0, -0.0078125 * scale};
    for (int word = 0; word < 18; word++) begin
      words[32*word +: 32] = real_to_fp32(values[word]);
    end
    return words;
  endfunction

  task automatic write_coefficients(logic [32*18-1:0] words);
    for (int word = 0; word < 18; word++) begin
      reg_write(ADDR_COEFFICIENT + 8'(word), words[32*word +: 32]);
    end
  endtask

  task automatic expect_coefficients(logic [32*18-1:0] expected, string what);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int word = 0; word < 18; word++) begin
      reg_read(ADDR_COEFFICIENT + 8'(word), data);
      if (data !== expected[32*word +: 32]) begin
        wrong++;
        fail($sformatf("%s: COEFFICIENT %0d reads %h, expected %h", what, word, data, expected[32*word +: 32]));
      end
    end
    say($sformatf("%s: 18 coefficients read, %0d wrong", what, wrong));
  endtask

  // Tables that a build of these coefficients writes into a bank; returns the saturated entries
  function automatic int learn_tables(logic [32*18-1:0] words, int bank);
    int saturated;
    bit clamped;
    saturated = 0;
    for (int tap = 0; tap < 3; tap++) begin
      for (int bin = 0; bin < 64; bin++) begin
        table_entries[bank][tap][bin] = table_entry(words, tap, bin, clamped);
        saturated += int'(clamped);
      end
    end
    table_known[bank] = 1;
    return saturated;
  endfunction

  // Build from host coefficients into the idle bank and wait for the swap to be armed
  task automatic host_build(logic [32*18-1:0] words, string what);
    logic [31:0] word;
    int saturated;
    int bank;
    write_coefficients(words);
    bank = ref_bank ^ 1;
    saturated = learn_tables(words, bank);
    reg_write(ADDR_COMMAND, COMMAND_BUILD);
    wait_not_busy(UPDATE_LIMIT, word, what);
    expect_status(0, 1, ref_bank, 0, what);
    expect_reg(ADDR_SATURATED, 32'(saturated), what);
    say($sformatf("%s: bank %0d built, %0d saturated entries", what, bank, saturated));
  endtask

  // Case file
  logic [31:0] case_words [0:16*CASE_STRIDE-1];
  int case_count;

  function automatic logic [31:0] case_word(int update, int field);
    return case_words[CASE_UPDATES + CASE_STRIDE * update + field];
  endfunction

  task automatic load_case(string path);
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_MAGIC) begin
      fail($sformatf("%s: no case file (magic %h)", path, case_words[0]));
      case_count = 0;
      return;
    end
    case_count = int'(case_words[1]);
    say($sformatf("case %s: %0d updates", path, case_count));
  endtask

  // One update on a case capture: streams held until busy, then 1,024 samples back to back with their feedback
  task automatic case_update(int update);
    logic [31:0] word;
    logic [32*18-1:0] previous;
    logic [32*18-1:0] expected;
    int error;
    bit armed;
    longint start;
    string what;
    what = $sformatf("update %0d", update);
    error = int'(case_word(update, 3));
    reg_write(ADDR_ENERGY_FLOOR, case_word(update, 1));
    reg_write(ADDR_LOAD_RATIO, case_word(update, 2));
    for (int index = 0; index < 18; index++) begin
      previous[32*index +: 32] = real_to_fp32(real'(index + 1) * 0.5 + real'(update));
    end
    write_coefficients(previous);
    reg_read(ADDR_STATUS, word);
    armed = word[1];

    reg_write(ADDR_COMMAND, COMMAND_UPDATE);
    reg_read(ADDR_STATUS, word);
    if (word[0] !== 1'b1 || word[6:4] !== 3'd1) begin
      fail($sformatf("%s: STATUS %h after the command, expected the capture phase", what, word));
    end

    @(negedge core_clk);
    start = cycle;
    for (int index = 0; index < SAMPLES; index++) begin
      transmit_plan.push_back('{valid: 1'b1, frame: 1'b0, taken: 1'b1,
                                sample: case_word(update, CASE_TRANSMIT + index)[27:0], feedback: 1'b1,
                                feedback_sample: case_word(update, CASE_FEEDBACK + index)[23:0]});
    end
    say($sformatf("%s: LOAD_RATIO %h, ENERGY_FLOOR %h, capture streamed, error %0d expected", what,
                  case_word(update, 2), case_word(update, 1), error));
    wait_not_busy(UPDATE_LIMIT, word, what);
    say($sformatf("%s: ended after about %0d cycles: STATUS %h", what, cycle - start, word));

    if (error == 0) begin
      for (int index = 0; index < 18; index++) begin
        expected[32*index +: 32] = case_word(update, CASE_COEFFICIENTS + index);
      end
      expect_status(0, 1, ref_bank, 0, what);
      expect_coefficients(expected, what);
      expect_reg(ADDR_SATURATED, case_word(update, 4), what);
    end else begin
      expect_status(0, armed, ref_bank, error, what);
      expect_coefficients(previous, $sformatf("%s, aborted in row %0d", what, case_word(update, 5)));
    end
    wait_drained();
  endtask

  task automatic test_updates(int kind);
    int first_update;
    int last_update;
    int count;
    string case_path;
    first_update = 0;
    last_update = 15;
    count = 0;
    void'($value$plusargs("from=%d", first_update));
    void'($value$plusargs("to=%d", last_update));
    case_path = "tests/cases/corners.hex";
    void'($value$plusargs("case=%s", case_path));
    load_case(case_path);
    for (int update = first_update; update <= last_update && update < case_count; update++) begin
      if (int'(case_word(update, 0)) == kind) begin
        count++;
        case_update(update);
      end
    end
    if (count == 0) begin
      fail("no update of this kind in the case file");
    end
  endtask

  // A swap command stays refused while a sample every ten cycles keeps the block occupied
  // Each sample spends the cycle at the pin and nine more in stages 1 to 9, so the block is never empty. After
  // each answered command the stream waits one cycle more, which moves the next command to another stage.
  localparam int SPARSE_PERIOD = 10;

  bit sparse_on;
  bit sparse_shift;

  initial begin : sparse_stream
    forever begin
      @(negedge core_clk);
      if (sparse_on && transmit_plan.size() == 0) begin
        queue_sample(28'($urandom), 1'b1);
        queue_idle(SPARSE_PERIOD - 1 + int'(sparse_shift));
        sparse_shift = 0;
      end
    end
  end

  task automatic test_swap();
    logic [32*18-1:0] first_set;
    logic [32*18-1:0] second_set;
    int attempts;
    attempts = 24;
    void'($value$plusargs("attempts=%d", attempts));
    first_set = coefficient_set(1.0);
    second_set = coefficient_set(-1.5);

    // Bank 1 from the first set, swapped in by command with the block empty
    host_build(first_set, "first build");
    reg_write(ADDR_COMMAND, COMMAND_SWAP);
    ref_bank = 1;
    expect_status(0, 0, 1, 0, "swap with the block empty");
    reg_write(ADDR_CONTROL, 32'd0);
    ref_bypass = 0;
    host_build(second_set, "second build");

    // Refused commands
    sparse_on = 1;
    repeat (40) @(negedge core_clk);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      reg_write(ADDR_COMMAND, COMMAND_SWAP);
      @(negedge core_clk);
      sparse_shift = 1;
      repeat (SPARSE_PERIOD + 2) @(negedge core_clk);
    end
    expect_status(0, 1, 1, 0, "after the swap commands during the sparse stream");
    sparse_on = 0;
    wait_drained();
    say($sformatf("%0d swap commands refused, %0d outputs checked", attempts, outputs_seen));

    // The swap is still armed and is taken once the block is empty
    reg_write(ADDR_COMMAND, COMMAND_SWAP);
    ref_bank = 0;
    expect_status(0, 0, 0, 0, "swap with the block empty again");
    @(negedge core_clk);
    for (int index = 0; index < 64; index++) begin
      queue_sample(28'($urandom), 1'b1);
      queue_idle(int'($urandom_range(3)));
    end
    wait_drained();
  endtask

  // Scan mode passes the reset pins straight to the registers
  // Each reset is released at a falling edge, clear of the next rising edge. A sample is driven in every cycle
  // around the release, and the first taken is the one at the first rising edge after it in scan mode and at
  // the third in functional mode.
  task automatic reset_with_samples(bit scan, int hold_cycles);
    int first_taken;
    int status;
    logic [31:0] data;
    first_taken = scan ? 1 : 3;
    scan_mode = scan;
    repeat (4) @(negedge core_clk);

    // Samples in reset are dropped
    core_rst_n = 1'b0;
    reset_reference();
    for (int index = 0; index < hold_cycles; index++) begin
      queue_sample(28'($urandom), 1'b0);
    end
    ring_access(1'b0, ADDR_CONTROL, '0, status, data);
    if (status != 1) begin
      fail($sformatf("a read during the core reset answered with status %0d", status));
    end
    do begin
      @(negedge core_clk);
    end while (transmit_plan.size() > 0);

    // Entry 0 is driven before the release and seen at the first rising edge after it, entry n at edge n + 1
    queue_sample(28'($urandom), first_taken <= 1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int index = 1; index < 8; index++) begin
      queue_sample(28'($urandom), index + 1 >= first_taken);
    end
    wait_drained();
    say($sformatf("%s reset: first sample taken at edge %0d after the release",
                  scan ? "scan-mode" : "functional", first_taken));
  endtask

  task automatic test_scan_reset();
    for (int pass = 0; pass < 2; pass++) begin
      bit scan;
      scan = (pass == 0);
      reg_write(ADDR_CONTROL, 32'd0);
      reg_write(ADDR_CAPTURE_OFFSET, 32'h0000_00a5);
      reg_write(ADDR_GAP_LIMIT, 32'h0000_1234);
      reg_write(ADDR_ENERGY_FLOOR, 32'h4000_0000);
      expect_reg(ADDR_CAPTURE_OFFSET, 32'h0000_00a5, "before the reset");
      reset_with_samples(scan, 48);
      expect_reg(ADDR_CONTROL, 32'h0000_0001, "CONTROL after the reset");
      expect_reg(ADDR_CAPTURE_OFFSET, 32'h0000_0000, "CAPTURE_OFFSET after the reset");
      expect_reg(ADDR_GAP_LIMIT, 32'h0000_0010, "GAP_LIMIT after the reset");
      expect_reg(ADDR_ENERGY_FLOOR, 32'h3780_0000, "ENERGY_FLOOR after the reset");
      expect_reg(ADDR_STATUS, 32'h0000_0000, "STATUS after the reset");
    end
    scan_mode = 1'b0;
  endtask

  // Core reset alone, held for 16 core cycles and 3 ring periods at least
  task automatic core_reset();
    wait_drained();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_reference();
    repeat (4) @(negedge ring_clk);
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // Update with the transmitter off
  // Plan cycle 0 is the cycle in which the command's ring write starts. The case gives the transmit samples,
  // which start after the case's lead, and the feedback of every plan cycle. Feedback stays valid after the plan.
  localparam int IDLE_MARGIN = 256;

  task automatic idle_update(int update);
    logic [31:0] word;
    logic [32*18-1:0] expected;
    int lead;
    int first_output;
    int gap_start;
    int gap_cycles;
    longint plan_start;
    longint answered;
    string what;
    what = $sformatf("update %0d", update);
    lead = int'(case_word(update, CASE_LEAD));
    first_output = lead + LATENCY;
    gap_start = int'(case_word(update, CASE_GAP_START));
    gap_cycles = int'(case_word(update, CASE_GAP_CYCLES));

    // Registers at their reset values but the offset
    core_reset();
    expect_status(0, 0, 0, 0, $sformatf("%s, after the reset", what));
    expect_reg(ADDR_GAP_LIMIT, 32'd16, $sformatf("%s, after the reset", what));
    reg_write(ADDR_CAPTURE_OFFSET, case_word(update, CASE_OFFSET));

    // Queue the plan and start the command with it
    @(negedge core_clk);
    plan_start = cycle + 1;
    queue_idle(lead);
    for (int index = 0; index < int'(case_word(update, CASE_SAMPLES)); index++) begin
      queue_sample(case_word(update, CASE_TRANSMIT + index)[27:0], 1'b1);
    end
    for (int index = 0; index < int'(case_word(update, CASE_PLAN)); index++) begin
      feedback_stream.push_back(case_word(update, CASE_PLAN_FEEDBACK + index)[24:0]);
    end
    reg_write(ADDR_COMMAND, COMMAND_UPDATE);
    answered = cycle - plan_start;
    say($sformatf("%s: CAPTURE_OFFSET %0d, command answered in plan cycle %0d, x(0) due in plan cycle %0d", what,
                  case_word(update, CASE_OFFSET), answered, first_output));
    if (answered + IDLE_MARGIN > first_output) begin
      fail($sformatf("%s: the command was answered less than %0d cycles before x(0)", what, IDLE_MARGIN));
    end
    if (gap_cycles > 0) begin
      say($sformatf("%s: feedback low in plan cycles %0d to %0d, GAP_LIMIT 16", what, gap_start,
                    gap_start + gap_cycles - 1));
      if (answered >= gap_start) begin
        fail($sformatf("%s: the command was answered after the feedback gap began", what));
      end
    end
    reg_read(ADDR_STATUS, word);
    if (word[0] !== 1'b1 || word[6:4] !== 3'd1 || word[10:8] !== 3'd0) begin
      fail($sformatf("%s: STATUS %h after the command, expected the capture phase", what, word));
    end

    // Compare with feedback counted from x(0)
    wait_not_busy(UPDATE_LIMIT, word, what);
    say($sformatf("%s: ended about %0d cycles after the plan began: STATUS %h", what, cycle - plan_start, word));
    for (int index = 0; index < 18; index++) begin
      expected[32*index +: 32] = case_word(update, CASE_COEFFICIENTS + index);
    end
    expect_status(0, 1, 0, 0, what);
    expect_coefficients(expected, what);
    expect_reg(ADDR_SATURATED, case_word(update, 4), what);
    wait_drained();
  endtask

  task automatic test_idle_capture();
    int count;
    string case_path;
    count = 0;
    case_path = "tests/cases/corners.hex";
    void'($value$plusargs("case=%s", case_path));
    load_case(case_path);
    feedback_always = 1;
    for (int update = 0; update < case_count; update++) begin
      if (int'(case_word(update, 0)) == KIND_IDLE) begin
        count++;
        idle_update(update);
      end
    end
    if (count == 0) begin
      fail("no idle update in the case file");
    end
    say($sformatf("%0d idle updates run", count));
  endtask

  // STATUS swept across a build's end
  // With the ring clock locked, an access that starts n core cycles later is performed n core cycles later, so
  // the delays that the bench gives are the core cycles between the reads.
  localparam int SEARCH_LIMIT = 8191;
  localparam int SWEEP_HALF = 6;
  localparam int STATUS_POLLS = 64;

  int status_reads;
  int critical_reads;
  longint access_cycles;

  // Access delayed by core cycles
  task automatic delayed_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                input int delay, output int status, output logic [31:0] read_data);
    longint start;
    if (!ring_locked) begin
      fail("bench: an access delayed by core cycles needs the ring clock locked");
    end
    @(negedge ring_clk);
    repeat (delay / RING_RATIO) @(negedge ring_clk);
    @(posedge ring_clk);
    ring_delay_cycles = delay % RING_RATIO;
    @(negedge ring_clk);
    start = cycle;
    ring_access(write, address, data, status, read_data);
    access_cycles = cycle - start;
    if (status != 0) begin
      fail($sformatf("%s of %h answered with status %0d", write ? "write" : "read", address, status));
    end
  endtask

  // Judge one STATUS read
  function automatic void judge_status(logic [31:0] word, string what);
    logic [31:0] expected;
    status_reads++;
    expected = word[1] === 1'b1 ? 32'h02 : 32'h41;
    expected[2] = 1'(ref_bank);
    if (word !== expected) begin
      fail($sformatf("%s: STATUS %h, expected %h", what, word, expected));
    end
  endfunction

  // Wait for the build's end
  task automatic wait_built(string what);
    logic [31:0] word;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, word);
      judge_status(word, what);
      polls++;
    end while (word[0] === 1'b1 && polls < STATUS_POLLS);
    if (word[1:0] !== 2'b10) begin
      fail($sformatf("%s: STATUS %h after %0d reads, the build did not end", what, word, polls));
    end
  endtask

  // Build, then read STATUS delayed
  task automatic build_then_read(input int delay, output logic [31:0] word);
    int status;
    string what;
    what = $sformatf("STATUS read %0d cycles on", delay);
    reg_write(ADDR_COMMAND, COMMAND_BUILD);
    delayed_access(1'b0, ADDR_STATUS, '0, delay, status, word);
    judge_status(word, what);
    wait_built(what);
  endtask

  // Search, sweep and second builds
  task automatic sweep_build_end(string what);
    logic [31:0] word;
    int low;
    int high;
    int middle;
    int first_armed;
    int hits;
    int status;
    bit armed;
    bit armed_before;
    bit taken;
    string outcome;

    // Find the first delay at which STATUS reads armed
    build_then_read(0, word);
    if (word[1] !== 1'b0) begin
      fail($sformatf("%s: the swap reads armed right after the build command", what));
      return;
    end
    build_then_read(SEARCH_LIMIT, word);
    if (word[1] !== 1'b1) begin
      fail($sformatf("%s: the swap is not armed %0d cycles after the build command", what, SEARCH_LIMIT));
      return;
    end
    low = 0;
    high = SEARCH_LIMIT;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      build_then_read(middle, word);
      if (word[1] === 1'b1) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    first_armed = high;
    say($sformatf("%s: STATUS first reads armed %0d cycles on, a read takes %0d cycles", what, first_armed,
                  access_cycles));
    if (first_armed <= access_cycles) begin
      fail($sformatf("%s: the build ends within one access, too soon to see a second build run", what));
    end

    // Sweep one cycle at a time across that delay
    hits = 0;
    armed_before = 1'b0;
    for (int delay = first_armed - SWEEP_HALF; delay <= first_armed + SWEEP_HALF; delay++) begin
      build_then_read(delay, word);
      armed = word[1] === 1'b1;
      say($sformatf("%s: %0d cycles on STATUS reads %h", what, delay, word));
      if (armed != (delay >= first_armed)) begin
        fail($sformatf("%s: armed %0d %0d cycles on, first armed %0d cycles on in the search", what, armed, delay,
                       first_armed));
      end
      if (armed && !armed_before) begin
        hits++;
      end
      armed_before = armed;
    end
    critical_reads += hits;
    say($sformatf("%s: %0d reads in the first cycle that reads armed", what, hits));
    if (hits == 0) begin
      fail($sformatf("%s: no read landed in the first armed cycle", what));
    end

    // A build commanded in the first armed cycle or later starts, one two cycles earlier is ignored
    // The documents leave open whether a command performed in the last busy cycle acts in the next one, so
    // that cycle is not tried.
    for (int delay = first_armed - 2; delay <= first_armed + 1; delay++) begin
      if (delay == first_armed - 1) begin
        continue;
      end
      reg_write(ADDR_COMMAND, COMMAND_BUILD);
      delayed_access(1'b1, ADDR_COMMAND, COMMAND_BUILD, delay, status, word);
      reg_read(ADDR_STATUS, word);
      judge_status(word, $sformatf("%s, second build %0d cycles on", what, delay));
      taken = word[0] === 1'b1;
      outcome = taken ? "taken" : "ignored";
      say($sformatf("%s: a build commanded %0d cycles on was %s, STATUS %h", what, delay, outcome, word));
      if (taken != (delay >= first_armed)) begin
        fail($sformatf("%s: a build commanded %0d cycles on was %s, the first build %s", what, delay, outcome,
                       taken ? "still ran" : "had ended"));
      end
      wait_built(what);
    end
  endtask

  task automatic test_build_status();
    logic [32*18-1:0] words;
    int saturated;
    words = coefficient_set(1.0);
    ring_locked = 1;
    repeat (2) @(posedge ring_clk);
    status_reads = 0;
    critical_reads = 0;
    write_coefficients(words);
    saturated = learn_tables(words, 1);

    // Builds into bank 1, then into bank 0 with bank 1 active
    sweep_build_end("bank 0 active");
    reg_write(ADDR_COMMAND, COMMAND_SWAP);
    ref_bank = 1;
    expect_status(0, 0, 1, 0, "swap with the block empty");
    void'(learn_tables(words, 0));
    sweep_build_end("bank 1 active");
    expect_reg(ADDR_SATURATED, 32'(saturated), "after the builds");
    say($sformatf("%0d STATUS reads judged, %0d of them in the first cycle that reads armed", status_reads,
                  critical_reads));

    // Outputs from both banks
    reg_write(ADDR_CONTROL, 32'd0);
    ref_bypass = 0;
    @(negedge core_clk);
    for (int index = 0; index < 64; index++) begin
      queue_sample(28'($urandom), 1'b1);
    end
    wait_drained();
    reg_write(ADDR_COMMAND, COMMAND_SWAP);
    ref_bank = 0;
    expect_status(0, 0, 0, 0, "second swap with the block empty");
    @(negedge core_clk);
    for (int index = 0; index < 64; index++) begin
      queue_sample(28'($urandom), 1'b1);
    end
    wait_drained();
  endtask

  // Runs
  initial begin : run
    cycle = 0;
    error_count = 0;
    outputs_checked = 0;
    gates_checked = 0;
    gate_edges_checked = 0;
    gate_checked_ns = 0.0;
    sparse_on = 0;
    sparse_shift = 0;
    feedback_always = 0;
    ring_delay_cycles = 0;
    table_known[0] = 0;
    table_known[1] = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    reset_reference();
    start_up();

    case (test_name)
      "conversion": test_updates(KIND_CONVERSION);
      "pivot": test_updates(KIND_PIVOT);
      "swap": test_swap();
      "scan_reset": test_scan_reset();
      "idle_capture": test_idle_capture();
      "build_status": test_build_status();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_drained();
    say($sformatf("%0d samples taken, %0d outputs checked, gates judged at %0d edges, %0d errors", samples_taken,
                  outputs_seen, gate_edges_checked, error_count));
    if (error_count == 0 && outputs_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      if (outputs_seen == 0) begin
        $display("ERROR: no output was checked");
      end
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
