// Basis generator testbench
`timescale 1ns/1ps

module tb_basis;

  localparam int SAMPLES = 1024;
  localparam int LATENCY = 6;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              stream_valid = 1'b0;
  logic              stream_last = 1'b0;
  logic [13:0]       stream_x_i = '0;
  logic [13:0]       stream_x_q = '0;
  logic [11:0]       stream_y_i = '0;
  logic [11:0]       stream_y_q = '0;
  logic              basis_valid;
  logic              basis_row;
  logic              basis_last;
  logic [9*18-1:0]   basis_i;
  logic [9*18-1:0]   basis_q;
  logic [17:0]       target_i;
  logic [17:0]       target_q;

  dpd_basis dut (
    .clk_corr     (clk),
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

  always #0.4545 clk = ~clk;

  // Vectors of the two sample sets
  logic [51:0]  stream_tone [SAMPLES];
  logic [51:0]  stream_full [SAMPLES];
  logic [360:0] basis_tone [SAMPLES];
  logic [360:0] basis_full [SAMPLES];

  // Passes in order: tone, full back to back, then full after a pause
  localparam int PASSES = 3;
  logic [360:0] expected [PASSES*SAMPLES];
  int           sent_cycle [PASSES*SAMPLES];
  int           cycle = 0;
  int           received = 0;
  int           errors = 0;
  int           sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Note the cycle of every sample at the inputs
  always @(posedge clk) begin
    if (!rst && stream_valid) begin
      sent_cycle[sent] = cycle;
      sent++;
    end
  end

  // Compare every valid output with the model's row
  always @(posedge clk) begin
    if (!rst && $isunknown({basis_valid, basis_row, basis_last})) begin
      $display("check: unknown flag at cycle %0d", cycle);
      errors++;
    end
    if (!rst && basis_valid) begin
      logic [360:0] got;
      got = {basis_row, target_q, target_i, basis_q, basis_i};
      if (received >= PASSES * SAMPLES) begin
        $display("check: unexpected basis sample at cycle %0d", cycle);
        errors++;
      end else begin
        if (got !== expected[received]) begin
          if (errors < 10) begin
            $display("check: sample %0d of pass %0d differs", received % SAMPLES, received / SAMPLES);
            $display("  got      %091h", got);
            $display("  expected %091h", expected[received]);
          end
          errors++;
        end
        if (basis_last !== (received % SAMPLES == SAMPLES - 1)) begin
          $display("check: basis_last wrong at sample %0d", received);
          errors++;
        end
        if (cycle - sent_cycle[received] != LATENCY) begin
          $display("check: latency %0d at sample %0d", cycle - sent_cycle[received], received);
          errors++;
        end
      end
      received++;
    end
  end

  task automatic send_pass(input logic [51:0] samples [SAMPLES]);
    for (int n = 0; n < SAMPLES; n++) begin
      stream_valid <= 1'b1;
      stream_last <= (n == SAMPLES - 1);
      {stream_x_i, stream_x_q, stream_y_i, stream_y_q} <= samples[n];
      @(posedge clk);
    end
  endtask

  task automatic send_idle(input int cycles);
    stream_valid <= 1'b0;
    stream_last <= 1'b0;
    {stream_x_i, stream_x_q, stream_y_i, stream_y_q} <= {$urandom, $urandom};
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    $readmemh("tests/cases/unit/adaptation/stream_tone.hex", stream_tone);
    $readmemh("tests/cases/unit/adaptation/stream_full.hex", stream_full);
    $readmemh("tests/cases/unit/adaptation/basis_tone.hex", basis_tone);
    $readmemh("tests/cases/unit/adaptation/basis_full.hex", basis_full);
    for (int n = 0; n < SAMPLES; n++) begin
      expected[n] = basis_tone[n];
      expected[SAMPLES + n] = basis_full[n];
      expected[2 * SAMPLES + n] = basis_full[n];
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    send_idle(3);
    $display("step: pass 1 (tones) and pass 2 (full scale) back to back");
    send_pass(stream_tone);
    send_pass(stream_full);
    send_idle(7);
    $display("step: pass 3 (full scale) after a pause");
    send_pass(stream_full);
    send_idle(LATENCY + 4);

    if (received != PASSES * SAMPLES) begin
      $display("check: %0d samples out, expected %0d", received, PASSES * SAMPLES);
      errors++;
    end
    $display("basis: %0d samples compared, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("basis bench failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
