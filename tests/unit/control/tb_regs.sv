// Register file testbench
`timescale 1ns/1ps
module tb_regs;

  import dpd_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic             access_valid = 1'b0;
  logic             access_write = 1'b0;
  logic [7:0]       access_addr = '0;
  logic [31:0]      access_wdata = '0;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             access_unmapped;
  logic             busy = 1'b0;
  logic [2:0]       phase = '0;
  logic [2:0]       error = '0;
  logic             swap_armed = 1'b0;
  logic             active_bank = 1'b0;
  logic [7:0]       saturated_count = '0;
  logic [16:0]      update_cycles = '0;
  logic             coefficients_locked = 1'b0;
  logic             coefficient_write = 1'b0;
  logic [4:0]       coefficient_index = '0;
  logic [31:0]      coefficient_data = '0;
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

  int errors = 0;
  int update_pulses = 0;
  int build_pulses = 0;
  int swap_pulses = 0;

  always #0.5 clk = ~clk;

  dpd_regs u_dut (.*);

  always @(posedge clk) begin
    if (update_command) update_pulses++;
    if (build_command) build_pulses++;
    if (swap_command) swap_pulses++;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  // One access; done must follow one cycle later
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic unmapped);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = $urandom;
    access_addr = $urandom;
    access_wdata = $urandom;
    if (!access_done) fail($sformatf("no access_done one cycle after the access to %02h", addr));
    rdata = access_rdata;
    unmapped = access_unmapped;
    @(negedge clk);
    if (access_done) fail("access_done longer than one cycle");
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic unmapped;
    access(1'b0, addr, 32'd0, rdata, unmapped);
    if (unmapped) fail({name, " read as unmapped"});
    if (rdata !== expected) fail($sformatf("%s reads %08h, expected %08h", name, rdata, expected));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata, input logic expect_unmapped);
    logic [31:0] rdata;
    logic unmapped;
    access(1'b1, addr, wdata, rdata, unmapped);
    if (unmapped !== expect_unmapped) fail($sformatf("write to %02h: unmapped %0d", addr, unmapped));
  endtask

  initial begin
    logic [31:0] rdata;
    logic unmapped;
    logic [31:0] values [18];

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Reset values
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL");
    expect_read(ADDR_COMMAND, 32'h0, "COMMAND");
    expect_read(ADDR_STATUS, 32'h0, "STATUS");
    expect_read(ADDR_CAPTURE_OFFSET, 32'h0, "CAPTURE_OFFSET");
    expect_read(ADDR_GAP_LIMIT, 32'd16, "GAP_LIMIT");
    expect_read(ADDR_CAPTURE_TIMEOUT, 32'd4000, "CAPTURE_TIMEOUT");
    expect_read(ADDR_ENERGY_FLOOR, 32'h3780_0000, "ENERGY_FLOOR");
    expect_read(ADDR_LOAD_RATIO, LOAD_RATIO_RESET, "LOAD_RATIO");
    expect_read(ADDR_SATURATED, 32'h0, "SATURATED");
    expect_read(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES");
    for (int index = 0; index < 18; index++) begin
      expect_read(ADDR_COEFFICIENT + 8'(index), 32'h0, $sformatf("COEFFICIENT %0d", index));
    end
    if (!bypass || capture_offset != 0 || gap_limit != 16 || capture_timeout != 4000
        || energy_floor != 32'h3780_0000 || load_ratio != LOAD_RATIO_RESET || coefficients != '0) begin
      fail("configuration outputs differ from the reset values");
    end
    $display("check reset values");

    // Writable fields keep only their bits
    write(ADDR_CONTROL, 32'hFFFF_FFFE, 1'b0);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL");
    if (bypass) fail("bypass still set");
    write(ADDR_CAPTURE_OFFSET, 32'hFFFF_FFA5, 1'b0);
    expect_read(ADDR_CAPTURE_OFFSET, 32'hA5, "CAPTURE_OFFSET");
    write(ADDR_GAP_LIMIT, 32'hFFFF_1234, 1'b0);
    expect_read(ADDR_GAP_LIMIT, 32'h1234, "GAP_LIMIT");
    write(ADDR_CAPTURE_TIMEOUT, 32'h5A5A_BEEF, 1'b0);
    expect_read(ADDR_CAPTURE_TIMEOUT, 32'hBEEF, "CAPTURE_TIMEOUT");
    write(ADDR_ENERGY_FLOOR, 32'h1234_5678, 1'b0);
    expect_read(ADDR_ENERGY_FLOOR, 32'h1234_5678, "ENERGY_FLOOR");
    write(ADDR_LOAD_RATIO, 32'h9ABC_DEF0, 1'b0);
    expect_read(ADDR_LOAD_RATIO, 32'h9ABC_DEF0, "LOAD_RATIO");
    if (capture_offset != 8'hA5 || gap_limit != 16'h1234 || capture_timeout != 16'hBEEF
        || energy_floor != 32'h1234_5678 || load_ratio != 32'h9ABC_DEF0) begin
      fail("configuration outputs differ from the written values");
    end
    write(ADDR_CONTROL, 32'h1, 1'b0);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL");
    $display("check configuration");

    // Read-only registers ignore writes
    busy = 1'b1;
    swap_armed = 1'b0;
    active_bank = 1'b1;
    phase = 3'd3;
    error = 3'd5;
    saturated_count = 8'hC0;
    update_cycles = 17'h1_2345;
    expect_read(ADDR_STATUS, 32'h0000_0535, "STATUS");
    busy = 1'b0;
    swap_armed = 1'b1;
    active_bank = 1'b0;
    phase = 3'd4;
    error = 3'd4;
    expect_read(ADDR_STATUS, 32'h0000_0442, "STATUS");
    write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_0442, "STATUS");
    write(ADDR_SATURATED, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_SATURATED, 32'hC0, "SATURATED");
    write(ADDR_UPDATE_CYCLES, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_UPDATE_CYCLES, 32'h1_2345, "UPDATE_CYCLES");
    $display("check status");

    // Command pulses, one cycle each
    write(ADDR_COMMAND, 32'h1, 1'b0);
    write(ADDR_COMMAND, 32'h2, 1'b0);
    write(ADDR_COMMAND, 32'h4, 1'b0);
    write(ADDR_COMMAND, 32'h7, 1'b0);
    write(ADDR_COMMAND, 32'hFFFF_FFF8, 1'b0);
    expect_read(ADDR_COMMAND, 32'h0, "COMMAND");
    if (update_pulses != 2 || build_pulses != 2 || swap_pulses != 2) begin
      fail($sformatf("command pulses %0d %0d %0d", update_pulses, build_pulses, swap_pulses));
    end
    $display("check commands");

    // Unmapped addresses
    for (int addr = 8'h0A; addr < 256; addr++) begin
      if (addr >= 8'h10 && addr <= 8'h21) continue;
      access(1'b1, 8'(addr), 32'hFFFF_FFFF, rdata, unmapped);
      if (!unmapped) fail($sformatf("write to %02h not unmapped", addr));
      access(1'b0, 8'(addr), 32'h0, rdata, unmapped);
      if (!unmapped || rdata !== 32'h0) fail($sformatf("read of %02h: unmapped %0d data %08h", addr, unmapped, rdata));
    end
    if (!bypass || capture_offset != 8'hA5 || coefficients != '0) fail("an unmapped write changed a register");
    $display("check unmapped");

    // Host coefficients while unlocked
    for (int index = 0; index < 18; index++) begin
      values[index] = $urandom;
      write(ADDR_COEFFICIENT + 8'(index), values[index], 1'b0);
    end
    for (int index = 0; index < 18; index++) begin
      expect_read(ADDR_COEFFICIENT + 8'(index), values[index], $sformatf("COEFFICIENT %0d", index));
      if (coefficients[index*32 +: 32] !== values[index]) fail($sformatf("coefficient output %0d", index));
    end

    // Locked: host writes ignored, the solver's port writes
    coefficients_locked = 1'b1;
    for (int index = 0; index < 18; index++) begin
      write(ADDR_COEFFICIENT + 8'(index), ~values[index], 1'b0);
    end
    for (int index = 0; index < 18; index++) begin
      expect_read(ADDR_COEFFICIENT + 8'(index), values[index], $sformatf("locked COEFFICIENT %0d", index));
    end
    for (int index = 17; index >= 0; index--) begin
      values[index] = $urandom;
      @(negedge clk);
      coefficient_write = 1'b1;
      coefficient_index = 5'(index);
      coefficient_data = values[index];
    end
    @(negedge clk);
    coefficient_write = 1'b0;
    for (int index = 0; index < 18; index++) begin
      expect_read(ADDR_COEFFICIENT + 8'(index), values[index], $sformatf("solved COEFFICIENT %0d", index));
    end
    coefficients_locked = 1'b0;
    write(ADDR_COEFFICIENT + 8'd5, 32'h3F80_0000, 1'b0);
    expect_read(ADDR_COEFFICIENT + 8'd5, 32'h3F80_0000, "unlocked COEFFICIENT 5");
    $display("check coefficients and locking");

    // Reset restores the reset values
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL after reset");
    expect_read(ADDR_CAPTURE_OFFSET, 32'h0, "CAPTURE_OFFSET after reset");
    expect_read(ADDR_COEFFICIENT + 8'd5, 32'h0, "COEFFICIENT 5 after reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
