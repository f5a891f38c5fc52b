// Correlation engine testbench
`timescale 1ns/1ps

module tb_corr #(
  parameter int LANES = 1
);

  localparam int SAMPLES = 1024;
  localparam int WORDS = 108;
  localparam int PASSES = (54 + LANES - 1) / LANES;

  logic              clk = 1'b0;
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
    .clk_corr       (clk),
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

  logic [360:0] rows_tone [SAMPLES];
  logic [360:0] rows_full [SAMPLES];
  logic [63:0]  words_tone [WORDS];
  logic [63:0]  words_full [WORDS];

  // Record the memory writes
  logic [63:0] memory [128];
  int          writes [128];
  int          cycle = 0;
  int          start_seen = 0;
  int          done_count = 0;
  int          done_cycle = 0;
  int          last_write_cycle = 0;
  int          errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (corr_start) begin
      start_seen = cycle;
    end
    if (!rst && $isunknown({corr_mem_write, corr_done})) begin
      $display("check: unknown write or done at cycle %0d", cycle);
      errors++;
    end
    if (!rst && corr_mem_write) begin
      memory[corr_mem_addr] = corr_mem_data;
      writes[corr_mem_addr]++;
      last_write_cycle = cycle;
    end
    if (!rst && corr_done) begin
      done_count++;
      done_cycle = cycle;
    end
  end

  task automatic clear_record();
    for (int word = 0; word < 128; word++) begin
      writes[word] = 0;
    end
    done_count = 0;
  endtask

  task automatic idle(input int cycles);
    basis_valid <= 1'b0;
    basis_row <= 1'b0;
    basis_last <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start();
    corr_start <= 1'b1;
    @(posedge clk);
    corr_start <= 1'b0;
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
  task automatic feed(input logic [360:0] rows [SAMPLES], input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        basis_valid <= 1'b1;
        basis_last <= (n == SAMPLES - 1);
        {basis_row, target_q, target_i, basis_q, basis_i} <= rows[n];
        @(posedge clk);
      end
    end
    idle(1);
  endtask

  task automatic check(input string name, input logic [63:0] expected [WORDS]);
    int wait_cycles;
    wait_cycles = 0;
    while (done_count == 0 && wait_cycles < 100) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (4) @(posedge clk);
    if (done_count != 1) begin
      $display("check: %s: corr_done pulsed %0d times", name, done_count);
      errors++;
    end
    if (done_cycle <= last_write_cycle) begin
      $display("check: %s: corr_done before the last write", name);
      errors++;
    end
    for (int word = 0; word < 128; word++) begin
      if (word < WORDS && writes[word] != 1) begin
        $display("check: %s: word %0d written %0d times", name, word, writes[word]);
        errors++;
      end else if (word >= WORDS && writes[word] != 0) begin
        $display("check: %s: word %0d above the entries written", name, word);
        errors++;
      end else if (word < WORDS && memory[word] !== expected[word]) begin
        $display("check: %s: word %0d is %016h, expected %016h", name, word, memory[word], expected[word]);
        errors++;
      end
    end
    $display("case %s: %0d lanes, %0d passes, corr_done %0d cycles after corr_start", name, LANES, PASSES, done_cycle - start_seen);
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
    clear_record();

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    idle(2);

    // Full-scale rows, every pass
    $display("step: full-scale rows, %0d passes", PASSES);
    start();
    idle(8);
    feed(rows_full, PASSES);
    check("full", words_full);

    // Abandon a run after three passes, then run the tones
    $display("step: restart after three passes of a run");
    start();
    idle(8);
    feed(rows_full, 3);
    idle(20);
    clear_record();
    $display("step: tone rows, %0d passes", PASSES);
    start();
    idle(8);
    feed(rows_tone, PASSES);
    check("tone", words_tone);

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
    #200000;
    $display("FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
