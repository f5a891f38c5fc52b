// Solver unit testbench
`timescale 1ns/1ps
module solver_tb;

  localparam int CASE_WORDS = 128 + 3 + 18;
  localparam int MAX_CASES = 64;
  localparam int CYCLE_LIMIT = 3000;
  localparam int SCHEDULE_WORDS = 1024;
  localparam int WATCHDOG = 6000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic solve_start = 1'b0;
  logic [31:0] energy_floor;
  logic [31:0] load_ratio;
  logic [63:0] corr_mem_rdata;
  logic solve_mem_enable;
  logic solve_mem_write;
  logic [6:0] solve_mem_addr;
  logic [63:0] solve_mem_data;
  logic solve_done;
  logic solve_error;
  logic [2:0] solve_error_code;
  logic coefficient_write;
  logic [4:0] coefficient_index;
  logic [31:0] coefficient_data;

  dpd_solver dut (
    .clk_solve(clk),
    .rst(rst),
    .solve_start(solve_start),
    .energy_floor(energy_floor),
    .load_ratio(load_ratio),
    .corr_mem_rdata(corr_mem_rdata),
    .solve_mem_enable(solve_mem_enable),
    .solve_mem_write(solve_mem_write),
    .solve_mem_addr(solve_mem_addr),
    .solve_mem_data(solve_mem_data),
    .solve_done(solve_done),
    .solve_error(solve_error),
    .solve_error_code(solve_error_code),
    .coefficient_write(coefficient_write),
    .coefficient_index(coefficient_index),
    .coefficient_data(coefficient_data)
  );

  always #0.4545 clk = !clk;

  // Single-port memory with one cycle of read latency
  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (solve_mem_enable && solve_mem_write) begin
      memory[solve_mem_addr] <= solve_mem_data;
      corr_mem_rdata <= 64'hBAD0_BAD0_BAD0_BAD0;
    end else if (solve_mem_enable) begin
      corr_mem_rdata <= memory[solve_mem_addr];
    end else begin
      corr_mem_rdata <= ~corr_mem_rdata;
    end
  end

  // Collect coefficient writes
  logic [31:0] coefficients [18];
  int written [18];

  always_ff @(posedge clk) begin
    if (coefficient_write) begin
      if (coefficient_index < 5'd18) begin
        coefficients[coefficient_index] <= coefficient_data;
        written[coefficient_index] <= written[coefficient_index] + 1;
      end else begin
        written[0] <= 99;
      end
    end
  end

  logic [63:0] cases [MAX_CASES * CASE_WORDS];
  logic [31:0] schedules [MAX_CASES * SCHEDULE_WORDS];
  int case_count;
  int errors = 0;
  int success_cycles = -1;

  initial begin
    for (int index = 0; index < MAX_CASES * CASE_WORDS; index++) begin
      cases[index] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    $readmemh("tests/cases/unit/solver/solver_cases.hex", cases);
    $readmemh("tests/cases/unit/solver/solver_schedule.hex", schedules);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count * CASE_WORDS + 130] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no solver cases read");
    end
    $display("solver_tb: %0d cases", case_count);

    energy_floor = 32'h3780_0000;
    load_ratio = 32'h3580_0000;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    for (int number = 0; number < case_count; number++) begin
      int base;
      int cycles;
      logic [2:0] expected_code;
      logic finished;
      int case_errors;
      int schedule_base;
      int accesses;
      int expected_accesses;
      logic [31:0] seen;
      base = number * CASE_WORDS;
      schedule_base = number * SCHEDULE_WORDS;
      expected_accesses = int'(schedules[schedule_base + 1]);
      accesses = 0;
      case_errors = 0;
      for (int word = 0; word < 128; word++) begin
        memory[word] = cases[base + word];
      end
      energy_floor = cases[base + 128][31:0];
      load_ratio = cases[base + 129][31:0];
      expected_code = cases[base + 130][2:0];
      for (int index = 0; index < 18; index++) begin
        written[index] = 0;
        coefficients[index] = 32'hFFFF_FFFF;
      end

      // Start and wait for done or error
      @(negedge clk);
      solve_start = 1'b1;
      @(negedge clk);
      solve_start = 1'b0;
      cycles = 1;
      finished = 1'b0;
      while (!finished && cycles < WATCHDOG) begin
        // Compare each memory access with the model's schedule, cycle by cycle
        if (solve_mem_enable) begin
          seen = {cycles[23:0], solve_mem_write, solve_mem_addr};
          if (accesses >= expected_accesses) begin
            $display("case %0d: access %0d (cycle %0d, word %0d, write %0d) beyond the model's %0d", number,
                     accesses, cycles, solve_mem_addr, solve_mem_write, expected_accesses);
            case_errors++;
          end else if (seen !== schedules[schedule_base + 2 + accesses]) begin
            $display("case %0d: access %0d at cycle %0d, word %0d, write %0d; the model has cycle %0d, word %0d, write %0d",
                     number, accesses, cycles, solve_mem_addr, solve_mem_write,
                     schedules[schedule_base + 2 + accesses][31:8], schedules[schedule_base + 2 + accesses][6:0],
                     schedules[schedule_base + 2 + accesses][7]);
            case_errors++;
          end
          accesses++;
        end
        if (solve_done || solve_error) begin
          finished = 1'b1;
        end else begin
          @(negedge clk);
          cycles++;
        end
      end
      if (finished && cycles != int'(schedules[schedule_base])) begin
        $display("case %0d: %s after %0d cycles, the model's schedule gives %0d", number,
                 solve_error ? "error" : "done", cycles, schedules[schedule_base]);
        case_errors++;
      end
      if (finished && accesses != expected_accesses) begin
        $display("case %0d: %0d memory accesses, the model's schedule gives %0d", number, accesses,
                 expected_accesses);
        case_errors++;
      end

      if (!finished) begin
        $display("case %0d: no done or error after %0d cycles", number, cycles);
        case_errors++;
      end else if (solve_error) begin
        if (expected_code == 3'd0 || solve_error_code != expected_code) begin
          $display("case %0d: error code %0d, expected %0d", number, solve_error_code, expected_code);
          case_errors++;
        end
        for (int index = 0; index < 18; index++) begin
          if (written[index] != 0) begin
            $display("case %0d: coefficient %0d written on an abort", number, index);
            case_errors++;
          end
        end
      end else begin
        if (expected_code != 3'd0) begin
          $display("case %0d: done, expected error %0d", number, expected_code);
          case_errors++;
        end
        for (int index = 0; index < 18; index++) begin
          if (written[index] != 1 || coefficients[index] !== cases[base + 131 + index][31:0]) begin
            $display("case %0d: coefficient %0d = %h (%0d writes), expected %h", number, index, coefficients[index], written[index], cases[base + 131 + index][31:0]);
            case_errors++;
          end
        end
        if (cycles > CYCLE_LIMIT) begin
          $display("case %0d: %0d cycles, limit %0d", number, cycles, CYCLE_LIMIT);
          case_errors++;
        end
        if (success_cycles < 0) begin
          success_cycles = cycles;
        end else if (cycles != success_cycles) begin
          $display("case %0d: %0d cycles, earlier cases took %0d", number, cycles, success_cycles);
          case_errors++;
        end
      end
      $display("case %0d: %s, code %0d, %0d cycles, %0d mismatches", number, solve_error ? "error" : "done", solve_error_code, cycles, case_errors);
      errors += case_errors;
      repeat (3) @(negedge clk);
    end

    $display("FIGURE solve_cycles %0d", success_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1, "solver mismatches");
    end
    $finish;
  end

endmodule
