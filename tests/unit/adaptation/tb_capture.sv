// Capture unit testbench
`timescale 1ns/1ps

module tb_capture;

  localparam int SAMPLES = 1024;
  localparam int SCENARIOS = 6;
  localparam int CYCLES = 2400;
  localparam int PULSE_LATENCY = 2;
  localparam int STREAM_LATENCY = 3;
  localparam int STREAM_PASSES = 2;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        capture_start = 1'b0;
  logic [7:0]  capture_offset = '0;
  logic [15:0] gap_limit = 16'd16;
  logic [15:0] capture_timeout = 16'd4000;
  logic        tx_out_valid = 1'b0;
  logic [13:0] tx_out_i = '0;
  logic [13:0] tx_out_q = '0;
  logic        fb_in_valid = 1'b0;
  logic [11:0] fb_in_i = '0;
  logic [11:0] fb_in_q = '0;
  logic        stream_start = 1'b0;
  logic [5:0]  stream_passes = '0;
  logic        capture_done;
  logic        capture_error;
  logic [2:0]  capture_error_code;
  logic        stream_valid;
  logic        stream_last;
  logic [13:0] stream_x_i;
  logic [13:0] stream_x_q;
  logic [11:0] stream_y_i;
  logic [11:0] stream_y_q;
  logic        stream_done;

  dpd_capture dut (
    .clk_cap            (clk),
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

  always #0.4545 clk = ~clk;

  string       names [SCENARIOS] = '{"offset0", "offset255", "txgap", "fbgap", "timeout", "nogap"};
  logic [31:0] params [SCENARIOS*6];
  logic [53:0] cycles [CYCLES];
  logic [51:0] samples [SAMPLES];

  // Watch the pulses and the stream, counting edges from each start
  int cycle = 0;
  int start_edge = 0;
  int stream_edge = 0;
  int pulse_count = 0;
  int pulse_edge = 0;
  int pulse_error = 0;
  int pulse_code = 0;
  int stream_count = 0;
  int stream_done_count = 0;
  int stream_done_edge = 0;
  int last_sample_edge = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (capture_start) begin
      start_edge = cycle;
    end
    if (stream_start) begin
      stream_edge = cycle;
    end
    if (!rst && $isunknown({capture_done, capture_error, capture_error_code, stream_valid, stream_last, stream_done})) begin
      $display("check: unknown control output at cycle %0d", cycle);
      errors++;
    end
    if (!rst && (capture_done || capture_error)) begin
      pulse_count++;
      pulse_edge = cycle - start_edge;
      pulse_error = capture_error;
      pulse_code = capture_error_code;
      if (capture_done && capture_error) begin
        $display("check: done and error together");
        errors++;
      end
    end
    if (!rst && stream_valid) begin
      if (stream_count >= STREAM_PASSES * SAMPLES) begin
        $display("check: stream sample beyond the passes");
        errors++;
      end else begin
        if ({stream_x_i, stream_x_q, stream_y_i, stream_y_q} !== samples[stream_count % SAMPLES]) begin
          if (errors < 10) begin
            $display("check: stream sample %0d of pass %0d is %013h, expected %013h", stream_count % SAMPLES,
                     stream_count / SAMPLES, {stream_x_i, stream_x_q, stream_y_i, stream_y_q}, samples[stream_count % SAMPLES]);
          end
          errors++;
        end
        if (stream_last !== (stream_count % SAMPLES == SAMPLES - 1)) begin
          $display("check: stream_last wrong at sample %0d", stream_count);
          errors++;
        end
        if (cycle - stream_edge != STREAM_LATENCY + stream_count) begin
          $display("check: stream sample %0d at edge %0d, expected %0d", stream_count, cycle - stream_edge,
                   STREAM_LATENCY + stream_count);
          errors++;
        end
      end
      last_sample_edge = cycle;
      stream_count++;
    end
    if (!rst && stream_done) begin
      stream_done_count++;
      stream_done_edge = cycle;
    end
  end

  task automatic drive(input int count);
    for (int index = 0; index < count; index++) begin
      {tx_out_valid, tx_out_i, tx_out_q, fb_in_valid, fb_in_i, fb_in_q} <= cycles[index];
      @(posedge clk);
    end
    tx_out_valid <= 1'b0;
    fb_in_valid <= 1'b0;
  endtask

  task automatic load(input int scenario);
    string path;
    path = {"tests/cases/unit/adaptation/capture_", names[scenario], "_cycles.hex"};
    $readmemh(path, cycles);
    path = {"tests/cases/unit/adaptation/capture_", names[scenario], "_samples.hex"};
    if (params[6*scenario+3] == 0) begin
      $readmemh(path, samples);
    end
    capture_offset <= params[6*scenario][7:0];
    gap_limit <= params[6*scenario+1][15:0];
    capture_timeout <= params[6*scenario+2][15:0];
  endtask

  task automatic start_capture();
    pulse_count = 0;
    capture_start <= 1'b1;
    @(posedge clk);
    capture_start <= 1'b0;
  endtask

  task automatic run(input int scenario);
    int code;
    int end_cycle;
    code = params[6*scenario+3];
    end_cycle = params[6*scenario+4];
    load(scenario);
    @(posedge clk);
    start_capture();
    drive(CYCLES);
    repeat (4) @(posedge clk);
    if (pulse_count != 1) begin
      $display("check: %s: %0d done or error pulses", names[scenario], pulse_count);
      errors++;
    end
    if (pulse_edge != end_cycle + PULSE_LATENCY) begin
      $display("check: %s: pulse %0d cycles after the start, expected %0d", names[scenario], pulse_edge,
               end_cycle + PULSE_LATENCY);
      errors++;
    end
    if (pulse_error != (code != 0) || pulse_code != code) begin
      $display("check: %s: error %0d code %0d, expected code %0d", names[scenario], pulse_error, pulse_code, code);
      errors++;
    end
    $display("case %s: code %0d, pulse %0d cycles after capture_start", names[scenario], pulse_code, pulse_edge);

    // Stream the captured samples twice
    if (code == 0) begin
      stream_count = 0;
      stream_done_count = 0;
      stream_passes <= 6'(STREAM_PASSES);
      stream_start <= 1'b1;
      @(posedge clk);
      stream_start <= 1'b0;
      repeat (STREAM_PASSES * SAMPLES + 8) @(posedge clk);
      if (stream_count != STREAM_PASSES * SAMPLES) begin
        $display("check: %s: %0d stream samples", names[scenario], stream_count);
        errors++;
      end
      if (stream_done_count != 1 || stream_done_edge != last_sample_edge + 1) begin
        $display("check: %s: stream_done %0d times, last at %0d, last sample at %0d", names[scenario],
                 stream_done_count, stream_done_edge, last_sample_edge);
        errors++;
      end
      $display("case %s: %0d stream samples in order", names[scenario], stream_count);
    end
  endtask

  initial begin
    $readmemh("tests/cases/unit/adaptation/capture_params.hex", params);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Reset in the middle of a capture, then capture from the start
    $display("step: reset in the middle of a capture");
    load(0);
    @(posedge clk);
    start_capture();
    drive(600);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    if (pulse_count != 0) begin
      $display("check: pulse from the abandoned capture");
      errors++;
    end

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      $display("step: scenario %s", names[scenario]);
      run(scenario);
    end

    $display("capture: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("capture bench failed");
    end
    $finish;
  end

  initial begin
    #50000;
    $display("FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
