// Table builder testbench
`timescale 1ns/1ps
module tb_table_builder;

  localparam int CASE_WORDS = 18 + 192 + 1;
  localparam int MAX_CASES = 16;

  logic             clk_solve = 1'b0;
  logic             rst = 1'b1;
  logic             build_start = 1'b0;
  logic [18*32-1:0] coefficients = '0;
  logic             active_bank = 1'b0;
  logic             table_write;
  logic             table_write_end;
  logic [1:0]       table_write_tap;
  logic             table_write_bank;
  logic [5:0]       table_write_addr;
  logic [27:0]      table_write_data;
  logic             table_busy;
  logic [7:0]       saturated_count;

  logic [31:0] vectors [0:1+MAX_CASES*CASE_WORDS-1];
  int errors = 0;
  int cycle = 0;

  always #0.4545 clk_solve = ~clk_solve;

  always @(posedge clk_solve) cycle <= cycle + 1;

  dpd_table_builder u_dut (
    .clk_solve        (clk_solve),
    .rst              (rst),
    .build_start      (build_start),
    .coefficients     (coefficients),
    .active_bank      (active_bank),
    .table_write      (table_write),
    .table_write_end  (table_write_end),
    .table_write_tap  (table_write_tap),
    .table_write_bank (table_write_bank),
    .table_write_addr (table_write_addr),
    .table_write_data (table_write_data),
    .table_busy       (table_busy),
    .saturated_count  (saturated_count)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Load one case's coefficients
  task automatic load_case(input int number);
    int base;
    base = 1 + number * CASE_WORDS;
    for (int index = 0; index < 18; index++) begin
      coefficients[index*32 +: 32] = vectors[base + index];
    end
  endtask

  // Pulse build_start, optionally swapping the bank in the same edge
  task automatic start_build(input logic swap_in_start);
    @(negedge clk_solve);
    build_start = 1'b1;
    #0.1;
    if (!table_busy) fail("table_busy low in the build_start cycle");
    @(posedge clk_solve);
    if (swap_in_start) active_bank <= ~active_bank;
    @(negedge clk_solve);
    build_start = 1'b0;
    if (saturated_count !== 8'd0) fail("saturated_count not cleared after build_start");
  endtask

  // Check every write of one build against the vectors
  task automatic check_build(input int number, output int cycles);
    int base;
    int writes;
    int start_cycle;
    int end_cycle;
    logic expected_bank;
    base = 1 + number * CASE_WORDS;
    writes = 0;
    start_cycle = cycle - 1;
    expected_bank = ~active_bank;
    end_cycle = -1;
    while (end_cycle < 0) begin
      @(negedge clk_solve);
      if (!table_busy) fail("table_busy fell before the end marker");
      if (cycle - start_cycle > 2000) begin
        fail("no end marker within 2000 cycles");
        break;
      end
      if (table_write) begin
        if (table_write_end) fail("end marker together with a write");
        if (writes >= 192) begin
          fail("more than 192 writes");
        end else begin
          if (table_write_tap !== 2'(writes / 64) || table_write_addr !== 6'(writes % 64)) begin
            fail($sformatf("write %0d to tap %0d bin %0d", writes, table_write_tap, table_write_addr));
          end
          if (table_write_bank !== expected_bank) begin
            fail($sformatf("write %0d to bank %0d, active bank %0d", writes, table_write_bank, active_bank));
          end
          if (table_write_data !== vectors[base + 18 + writes][27:0]) begin
            fail($sformatf("case %0d entry %0d: %07h, model %07h", number, writes,
                           table_write_data, vectors[base + 18 + writes][27:0]));
          end
        end
        writes++;
      end
      if (table_write_end) begin
        end_cycle = cycle;
        if (writes != 192) fail($sformatf("end marker after %0d writes", writes));
      end
    end

    // Expect busy through three more cycles, then low
    for (int wait_cycle = 1; wait_cycle <= 3; wait_cycle++) begin
      @(negedge clk_solve);
      if (!table_busy) fail($sformatf("table_busy low %0d cycles after the end marker", wait_cycle));
      if (table_write || table_write_end) fail("write after the end marker");
    end
    @(negedge clk_solve);
    if (table_busy) fail("table_busy high four cycles after the end marker");
    cycles = cycle - start_cycle;
    if (saturated_count !== vectors[base + 18 + 192][7:0]) begin
      fail($sformatf("case %0d saturated %0d, model %0d", number, saturated_count,
                     vectors[base + 18 + 192][7:0]));
    end
  endtask

  initial begin
    string path;
    int cases;
    int cycles;
    int first_errors;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit/control/builder_vectors.hex";
    $readmemh(path, vectors);
    cases = vectors[0];
    if (cases < 1 || cases > MAX_CASES) begin
      $display("FAIL: no vectors in %s", path);
      $fatal(1);
    end
    $display("builder: %0d cases from %s", cases, path);

    // Reset
    repeat (4) @(posedge clk_solve);
    @(negedge clk_solve);
    rst = 1'b0;
    repeat (2) @(negedge clk_solve);
    if (table_busy || table_write || table_write_end) fail("builder not idle after reset");

    // Build every case
    for (int number = 0; number < cases; number++) begin
      first_errors = errors;
      load_case(number);
      active_bank = number[0];
      start_build(number == 2 || number == 5);
      check_build(number, cycles);
      $display("case %0d: %0d cycles from build_start to table_busy low, saturated %0d, %0d errors",
               number, cycles, saturated_count, errors - first_errors);
      if (number == 0) $display("FIGURE build_cycles %0d", cycles);
      if (cycles > 1200) fail($sformatf("build took %0d cycles, more than the 1,200 allowed", cycles));
      repeat (3) @(negedge clk_solve);
    end

    // Restart a running build with other coefficients
    load_case(3);
    start_build(1'b0);
    repeat (400) @(negedge clk_solve);
    load_case(1);
    start_build(1'b0);
    check_build(1, cycles);
    $display("restart: %0d cycles", cycles);

    // Reset in mid-build stops it at once
    load_case(2);
    start_build(1'b0);
    repeat (700) @(negedge clk_solve);
    rst = 1'b1;
    @(negedge clk_solve);
    rst = 1'b0;
    if (table_busy || table_write || table_write_end) fail("builder active after a reset");
    repeat (1300) begin
      @(negedge clk_solve);
      if (table_write || table_write_end || table_busy) begin
        fail("write after a reset");
        break;
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
