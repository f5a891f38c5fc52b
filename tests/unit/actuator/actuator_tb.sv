// Actuator unit testbench
module actuator_tb;

  localparam int DEPTH = 16384;
  localparam int LATENCY = 9;

  logic [127:0] vectors [DEPTH];
  logic [127:0] word;

  logic clk;
  logic clk_act;
  logic gate_enable;
  logic gate_open;

  logic rst;
  logic tx_in_valid;
  logic tx_in_frame;
  logic [13:0] tx_in_i;
  logic [13:0] tx_in_q;
  logic tx_out_valid;
  logic tx_out_frame;
  logic [13:0] tx_out_i;
  logic [13:0] tx_out_q;
  logic bypass;
  logic table_write;
  logic table_write_end;
  logic [1:0] table_write_tap;
  logic table_write_bank;
  logic [5:0] table_write_addr;
  logic [27:0] table_write_data;
  logic swap_disarm;
  logic swap_command;
  logic table_busy;
  logic act_wake;
  logic active_bank;
  logic swap_armed;

  dpd_actuator dut (
    .clk(clk),
    .clk_act(clk_act),
    .rst(rst),
    .tx_in_valid(tx_in_valid),
    .tx_in_frame(tx_in_frame),
    .tx_in_i(tx_in_i),
    .tx_in_q(tx_in_q),
    .tx_out_valid(tx_out_valid),
    .tx_out_frame(tx_out_frame),
    .tx_out_i(tx_out_i),
    .tx_out_q(tx_out_q),
    .bypass(bypass),
    .table_write(table_write),
    .table_write_end(table_write_end),
    .table_write_tap(table_write_tap),
    .table_write_bank(table_write_bank),
    .table_write_addr(table_write_addr),
    .table_write_data(table_write_data),
    .swap_disarm(swap_disarm),
    .swap_command(swap_command),
    .act_wake(act_wake),
    .active_bank(active_bank),
    .swap_armed(swap_armed)
  );

  // Model the root clock gate: an enable flop on clk and a latch
  always @(posedge clk) begin
    gate_enable <= act_wake | table_busy | rst;
  end

  int errors;
  int checked_cycles;
  int samples_out;
  int inputs_seen [$];

  task automatic compare(input int cycle, input string name, input logic [31:0] observed, input logic [31:0] expected);
    if (observed !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s is %0h, expected %0h", cycle, name, observed, expected);
      end
    end
  endtask

  initial begin
    int cycle;
    for (int index = 0; index < DEPTH; index++) begin
      vectors[index] = '1;
    end
    $readmemh("tests/cases/unit/actuator/vectors.hex", vectors);
    errors = 0;
    checked_cycles = 0;
    samples_out = 0;
    clk = 0;
    clk_act = 0;

    for (cycle = 0; cycle < DEPTH && vectors[cycle][127] !== 1'b1; cycle++) begin
      word = vectors[cycle];

      // Apply the inputs of the cycle
      rst = word[0];
      tx_in_valid = word[1];
      tx_in_frame = word[2];
      tx_in_i = word[16:3];
      tx_in_q = word[30:17];
      bypass = word[31];
      table_write = word[32];
      table_write_end = word[33];
      table_write_tap = word[35:34];
      table_write_bank = word[36];
      table_write_addr = word[42:37];
      table_write_data = word[70:43];
      swap_disarm = word[71];
      swap_command = word[72];
      table_busy = word[73];
      #4;

      // Compare the outputs just before the edge
      if (word[74]) begin
        checked_cycles++;
        compare(cycle, "tx_out_valid", 32'(tx_out_valid), 32'(word[80]));
        compare(cycle, "active_bank", 32'(active_bank), 32'(word[110]));
        compare(cycle, "swap_armed", 32'(swap_armed), 32'(word[111]));
        compare(cycle, "act_wake", 32'(act_wake), 32'(word[112]));
        if (word[80]) begin
          samples_out++;
          compare(cycle, "tx_out_frame", 32'(tx_out_frame), 32'(word[81]));
          compare(cycle, "tx_out_i", 32'(tx_out_i), 32'(word[95:82]));
          compare(cycle, "tx_out_q", 32'(tx_out_q), 32'(word[109:96]));
        end

        // Check the latency apart from the model
        if (tx_out_valid === 1'b1) begin
          if (inputs_seen.size() == 0 || cycle - inputs_seen[0] != LATENCY) begin
            errors++;
            $display("cycle %0d: output without an input %0d cycles earlier", cycle, LATENCY);
          end
          if (inputs_seen.size() != 0) begin
            void'(inputs_seen.pop_front());
          end
        end
      end
      if (rst) begin
        inputs_seen.delete();
      end else if (tx_in_valid) begin
        inputs_seen.push_back(cycle);
      end

      // Rising edge of both clocks
      #1;
      gate_open = gate_enable;
      clk = 1;
      clk_act = gate_open;
      #5;
      clk = 0;
      clk_act = 0;

      if (cycle % 1000 == 999) begin
        $display("cycle %0d: %0d samples compared, %0d errors", cycle + 1, samples_out, errors);
      end
    end

    $display("%0d cycles, %0d checked, %0d samples compared, %0d errors", cycle, checked_cycles, samples_out, errors);
    if (cycle < 100 || samples_out < 1000) begin
      $error("FAIL: too few vectors were read");
    end else if (errors != 0) begin
      $error("FAIL: %0d mismatches", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
