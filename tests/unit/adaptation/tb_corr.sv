// Correlation engine testbench
`timescale 1ns/1ps

module tb_corr #(
  parameter int LANES = 1
);

  localparam int SAMPLES = 1024;
  localparam int WORDS = 108;
  localparam int PASSES = (54 + LANES - 1) / LANES;
  localparam int PASS_WORDS = 2 * LANES;
  localparam int ABORT_PASS = 5;
  localparam int ABORT_SAMPLE = 500;
  localparam int RESET_PASS = 2;
  localparam int SETTLE_CYCLES = 40;
  localparam int SHOWN_ERRORS = 40;

  // Hold rst for 18 edges
  // That is the interface's shortest core reset of 16 cycles and the two
  // release edges of the reset synchronizer.
  localparam int RESET_EDGES = 18;

  logic              clk = 1'b0;
  logic              clk_corr;
  logic              rst = 1'b1;
  logic              corr_start = 1'b0;
  logic              basis_valid = 1'b0;
  logic              basis_row = 1'b0;
  logic              basis_last = 1'b0;
  logic [9*18-1:0]   basis_i = '0;
  logic [9*18-1:0]   basis_q = '0;
  logic [17:0]       target_i = '0;
  logic [17:0]       target_q = '0;
  logic              corr_mem_write;
  logic [6:0]        corr_mem_addr;
  logic [63:0]       corr_mem_data;
  logic              corr_done;

  dpd_corr #(.CORR_LANES(LANES)) dut (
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

  always #0.4545 clk = ~clk;

  // Step the correlation phase as the update control does
  // A core reset ends the phase, so after it the gate passes the reset's
  // edges and one more, and then no edge until the next start.
  logic capture_finished = 1'b0;
  logic correlating = 1'b0;
  logic linger = 1'b0;
  logic corr_enable = 1'b0;
  logic gate_open = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      corr_start <= 1'b0;
      correlating <= 1'b0;
      linger <= 1'b0;
    end else begin
      corr_start <= capture_finished;
      if (capture_finished) begin
        correlating <= 1'b1;
      end else if (corr_done) begin
        correlating <= 1'b0;
      end
      linger <= correlating && corr_done;
    end
  end

  // Gate the engine's clock as the root gate does
  always @(posedge clk) begin
    corr_enable <= capture_finished | correlating | linger | rst;
  end

  always @(negedge clk) begin
    gate_open <= corr_enable;
  end

  assign clk_corr = clk & gate_open;

  logic [360:0] rows_tone [SAMPLES];
  logic [360:0] rows_full [SAMPLES];
  logic [63:0]  words_tone [WORDS];
  logic [63:0]  words_full [WORDS];

  // Update record
  string       case_name = "power-up";
  logic [63:0] expected [WORDS];
  logic [63:0] memory [128];
  int          writes [128];
  int          write_count = 0;
  int          streamed = 0;
  int          passes_streamed = 0;
  int          pass_end_cycle [64];
  int          reset_edge_word = -1;
  int          cycle = 0;
  int          start_seen = 0;
  int          done_count = 0;
  int          done_cycle = 0;
  int          last_write_cycle = 0;
  int          write_latency = -1;
  int          errors = 0;
  logic        rst_before = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("check: %s", message);
    end else if (errors == SHOWN_ERRORS + 1) begin
      $display("check: further errors not shown");
    end
  endtask

  // Check one write against the expected word as it is made
  // Write k of an update belongs to pass k / PASS_WORDS. The words of a pass
  // come in consecutive cycles, the first a fixed time after the pass's last
  // sample.
  task automatic take_write(input logic [6:0] addr, input logic [63:0] data);
    int pass;
    int slot;
    int latency;
    string part;
    part = "real";
    if (addr[0]) begin
      part = "imaginary";
    end
    pass = write_count / PASS_WORDS;
    slot = write_count % PASS_WORDS;
    if ($isunknown({addr, data})) begin
      fail($sformatf("%s: write %0d has an unknown address or data", case_name, write_count));
    end else if (int'(addr) >= WORDS) begin
      fail($sformatf("%s: write %0d went to word %0d, above the entries", case_name, write_count, addr));
    end else if (int'(addr) / PASS_WORDS != pass) begin
      fail($sformatf("%s: write %0d went to word %0d, outside the words %0d to %0d of pass %0d",
                     case_name, write_count, addr, pass * PASS_WORDS, pass * PASS_WORDS + PASS_WORDS - 1, pass));
    end else if (writes[addr] != 0) begin
      fail($sformatf("%s: write %0d went to word %0d a second time", case_name, write_count, addr));
    end else if (data !== expected[addr]) begin
      fail($sformatf("%s: word %0d (entry %0d, lane %0d, %s part) written as %016h, expected %016h",
                     case_name, addr, addr / 2, (addr / 2) % LANES, part, data, expected[addr]));
    end
    if (pass >= passes_streamed) begin
      fail($sformatf("%s: write %0d of pass %0d came before the pass's last sample", case_name, write_count, pass));
    end else if (slot == 0) begin
      latency = cycle - pass_end_cycle[pass];
      if (write_latency < 0) begin
        write_latency = latency;
      end else if (latency != write_latency) begin
        fail($sformatf("%s: pass %0d wrote %0d cycles after its last sample, earlier passes %0d",
                       case_name, pass, latency, write_latency));
      end
    end else if (cycle != last_write_cycle + 1) begin
      fail($sformatf("%s: write %0d of pass %0d came %0d cycles after the pass's previous write",
                     case_name, slot, pass, cycle - last_write_cycle));
    end
    memory[addr] = data;
    writes[addr]++;
    write_count++;
    last_write_cycle = cycle;
  endtask

  // Record the port at each edge of the free clock
  // The memory runs on the free clock, so a write enable held by a shut gate
  // would write at every edge. At the first edge of a reset the write register
  // still holds its value from before the reset, and the memory takes it.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_before <= rst;
    if (corr_start) begin
      start_seen = cycle;
    end
    if (!rst && $isunknown({corr_mem_write, corr_done})) begin
      fail($sformatf("%s: unknown write or done at cycle %0d", case_name, cycle));
    end
    if (!rst && basis_valid) begin
      streamed++;
      if (basis_last && passes_streamed < 64) begin
        pass_end_cycle[passes_streamed] = cycle;
        passes_streamed++;
      end
    end
    if (corr_mem_write === 1'b1) begin
      if (rst && rst_before) begin
        fail($sformatf("%s: word %0d written while rst is high", case_name, corr_mem_addr));
      end else if (rst) begin
        reset_edge_word = corr_mem_addr;
      end
      take_write(corr_mem_addr, corr_mem_data);
    end
    if (!rst && corr_done) begin
      done_count++;
      done_cycle = cycle;
    end
  end

  task automatic idle(input int cycles);
    basis_valid <= 1'b0;
    basis_row <= 1'b0;
    basis_last <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // Start an update as the capture's end does
  // The basis stream follows corr_start by nine edges, as through the capture
  // and the basis generator.
  task automatic begin_update(input string name, input logic [63:0] words [WORDS]);
    case_name = name;
    expected = words;
    for (int word = 0; word < 128; word++) begin
      writes[word] = 0;
    end
    write_count = 0;
    streamed = 0;
    passes_streamed = 0;
    reset_edge_word = -1;
    done_count = 0;
    capture_finished <= 1'b1;
    @(posedge clk);
    capture_finished <= 1'b0;
    @(posedge clk);
    idle(8);
  endtask

  // Stop on a missing vector file
  // All-zero rows give all-zero sums, so a two-state run would pass without its vectors.
  task automatic require(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL: cannot read %s", path);
      $fatal(1, "missing vector file");
    end
    $fclose(handle);
  endtask

  // Feed rows as the basis generator does, passes back to back
  // The generator's flags take the reset at its first edge, so the stream
  // stops there.
  task automatic feed(input logic [360:0] rows [SAMPLES], input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        if (rst) begin
          idle(1);
          return;
        end
        basis_valid <= 1'b1;
        basis_last <= (n == SAMPLES - 1);
        {basis_row, target_q, target_i, basis_q, basis_i} <= rows[n];
        @(posedge clk);
      end
    end
    idle(1);
  endtask

  task automatic feed_set(input bit tone, input int passes);
    if (tone) begin
      feed(rows_tone, passes);
    end else begin
      feed(rows_full, passes);
    end
  endtask

  task automatic begin_set(input string name, input bit tone);
    if (tone) begin
      begin_update(name, words_tone);
    end else begin
      begin_update(name, words_full);
    end
  endtask

  // Raise rst just after an edge, as its synchronizer asserts at once
  task automatic core_reset();
    #0.1;
    rst <= 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    rst <= 1'b0;
  endtask

  // Reset while the stream shows a given sample of the update
  task automatic reset_at_sample(input int sample);
    for (int wait_cycles = 0; wait_cycles < (PASSES + 1) * SAMPLES; wait_cycles++) begin
      @(posedge clk);
      #0.05;
      if (streamed == sample) begin
        core_reset();
        return;
      end
    end
    fail($sformatf("%s: sample %0d never came, so no reset was made", case_name, sample));
  endtask

  // Reset in the cycle in which the port shows a given write of the update
  task automatic reset_at_write(input int ordinal);
    for (int wait_cycles = 0; wait_cycles < (PASSES + 1) * SAMPLES; wait_cycles++) begin
      @(posedge clk);
      #0.05;
      if (corr_mem_write === 1'b1 && write_count == ordinal) begin
        core_reset();
        return;
      end
    end
    fail($sformatf("%s: write %0d never came, so no reset was made", case_name, ordinal));
  endtask

  task automatic check();
    int wait_cycles;
    wait_cycles = 0;
    while (done_count == 0 && wait_cycles < 100) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (4) @(posedge clk);
    if (done_count != 1) begin
      fail($sformatf("%s: corr_done pulsed %0d times", case_name, done_count));
    end
    if (done_cycle <= last_write_cycle) begin
      fail($sformatf("%s: corr_done before the last write", case_name));
    end
    if (write_count != WORDS) begin
      fail($sformatf("%s: %0d writes, expected %0d", case_name, write_count, WORDS));
    end
    for (int word = 0; word < 128; word++) begin
      if (word < WORDS && writes[word] != 1) begin
        fail($sformatf("%s: word %0d written %0d times", case_name, word, writes[word]));
      end else if (word >= WORDS && writes[word] != 0) begin
        fail($sformatf("%s: word %0d above the entries written", case_name, word));
      end else if (word < WORDS && memory[word] !== expected[word]) begin
        fail($sformatf("%s: word %0d is %016h, expected %016h", case_name, word, memory[word], expected[word]));
      end
    end
    $display("case %s: %0d lanes, %0d passes, corr_done %0d cycles after corr_start, writes %0d cycles after each pass",
             case_name, LANES, PASSES, done_cycle - start_seen, write_latency);
  endtask

  // Check what an update left when a reset ended it
  task automatic check_aborted(input int taken);
    if (done_count != 0) begin
      fail($sformatf("%s: corr_done pulsed %0d times in an update ended by a reset", case_name, done_count));
    end
    if (write_count != taken) begin
      fail($sformatf("%s: %0d words written before the reset took effect, expected %0d",
                     case_name, write_count, taken));
    end
    if (reset_edge_word >= 0) begin
      $display("case %s: %0d words written, word %0d at the reset's first edge", case_name, write_count,
               reset_edge_word);
    end else begin
      $display("case %s: %0d words written, none at the reset's first edge", case_name, write_count);
    end
  endtask

  // Reset an update on one set of rows, then run the other set in full
  task automatic reset_case(input string name, input bit tone, input int ordinal);
    $display("step: %s, rst in the cycle of write %0d (pass %0d, slot %0d), %0d edges", name, ordinal,
             ordinal / PASS_WORDS, ordinal % PASS_WORDS, RESET_EDGES);
    begin_set(name, tone);
    fork
      feed_set(tone, PASSES);
      reset_at_write(ordinal);
    join
    idle(SETTLE_CYCLES);
    check_aborted(ordinal + 1);
    $display("step: %s, a full update after the reset", name);
    begin_set({name, "-next"}, !tone);
    feed_set(!tone, PASSES);
    check();
  endtask

  initial begin
    string files [4] = '{
      "tests/cases/unit/adaptation/basis_tone.hex",
      "tests/cases/unit/adaptation/basis_full.hex",
      "tests/cases/unit/adaptation/corr_tone.hex",
      "tests/cases/unit/adaptation/corr_full.hex"
    };

    foreach (files[index]) require(files[index]);
    $readmemh(files[0], rows_tone);
    $readmemh(files[1], rows_full);
    $readmemh(files[2], words_tone);
    $readmemh(files[3], words_full);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    idle(2);

    // Full-scale rows, every pass
    $display("step: full-scale rows, %0d passes", PASSES);
    begin_update("full", words_full);
    feed(rows_full, PASSES);
    check();

    // Abandon a run after three passes, then run the tones
    $display("step: restart after three passes of a run");
    begin_update("restart", words_full);
    feed(rows_full, 3);
    idle(20);
    $display("step: tone rows, %0d passes", PASSES);
    begin_update("tone", words_tone);
    feed(rows_tone, PASSES);
    check();

    // Abort an update inside a pass
    // Only a core reset ends an update during its correlation phase.
    $display("step: abort, rst at sample %0d of pass %0d, %0d edges", ABORT_SAMPLE, ABORT_PASS, RESET_EDGES);
    begin_update("abort", words_tone);
    fork
      feed(rows_tone, PASSES);
      reset_at_sample(ABORT_PASS * SAMPLES + ABORT_SAMPLE);
    join
    idle(SETTLE_CYCLES);
    check_aborted(ABORT_PASS * PASS_WORDS);
    $display("step: abort, a full update after the reset");
    begin_update("abort-next", words_full);
    feed(rows_full, PASSES);
    check();

    // Reset in each write cycle of a pass, and in the last write of the last pass
    for (int slot = 0; slot < PASS_WORDS; slot++) begin
      reset_case($sformatf("reset-write%0d", slot), slot[0], RESET_PASS * PASS_WORDS + slot);
    end
    reset_case("reset-last", 1'b0, WORDS - 1);

    $display("corr: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("correlation bench failed");
    end
    $finish;
  end

  initial begin
    #800000;
    $display("FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
