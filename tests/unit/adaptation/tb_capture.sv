// Capture unit testbench
`timescale 1ns/1ps

module tb_capture;

  localparam int SAMPLES = 1024;
  localparam int SCENARIOS = 6;
  localparam int CYCLES = 2400;
  localparam int PULSE_LATENCY = 2;
  localparam int STREAM_LATENCY = 3;
  localparam int STREAM_PASSES = 2;
  localparam int GAP_LIMIT = 16;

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
  logic [51:0] model_samples [SAMPLES];

  // Expected capture, {i, q} per sample
  logic [27:0] expected_x [SAMPLES];
  logic [23:0] expected_y [SAMPLES];
  int          expected_x_count;
  int          expected_y_count;
  int          expected_code;
  int          expected_end;

  // Watch the pulses and the stream, counting edges from each start
  int cycle = 0;
  int start_edge = 0;
  int stream_edge = 0;
  int pulse_count = 0;
  int pulse_edge = 0;
  int pulse_error = 0;
  int pulse_code = 0;
  int stream_count = 0;
  int stream_errors = 0;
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
          if (stream_errors < 5) begin
            $display("check: stream sample %0d of pass %0d is %013h, expected %013h", stream_count % SAMPLES,
                     stream_count / SAMPLES, {stream_x_i, stream_x_q, stream_y_i, stream_y_q}, samples[stream_count % SAMPLES]);
          end
          stream_errors++;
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

  // Check each memory word as the unit writes it
  bit checking_writes = 1'b0;
  int tx_words = 0;
  int fb_words = 0;
  int word_errors = 0;

  function automatic logic [63:0] transmit_word(input int word);
    logic [27:0] even;
    logic [27:0] odd;
    even = expected_x[2*word];
    odd = expected_x[2*word+1];
    return {{2{odd[13]}}, odd[13:0], {2{odd[27]}}, odd[27:14], {2{even[13]}}, even[13:0], {2{even[27]}}, even[27:14]};
  endfunction

  function automatic logic [63:0] feedback_word(input int word);
    logic [23:0] even;
    logic [23:0] odd;
    even = expected_y[2*word];
    odd = expected_y[2*word+1];
    return {{4{odd[11]}}, odd[11:0], {4{odd[23]}}, odd[23:12], {4{even[11]}}, even[11:0], {4{even[23]}}, even[23:12]};
  endfunction

  always @(posedge clk) begin
    if (!rst && checking_writes) begin
      if (dut.tx_write) begin
        if (2*tx_words + 1 >= expected_x_count || dut.tx_write_word !== 9'(tx_words) || dut.tx_word !== transmit_word(tx_words)) begin
          if (word_errors < 5) begin
            $display("check: transmit word %0d written at %0d as %016h, expected word %0d as %016h", tx_words,
                     dut.tx_write_word, dut.tx_word, tx_words, transmit_word(tx_words));
          end
          word_errors++;
          errors++;
        end
        tx_words++;
      end
      if (dut.fb_write) begin
        if (2*fb_words + 1 >= expected_y_count || dut.fb_write_word !== 9'(fb_words) || dut.fb_word !== feedback_word(fb_words)) begin
          if (word_errors < 5) begin
            $display("check: feedback word %0d written at %0d as %016h, expected word %0d as %016h", fb_words,
                     dut.fb_write_word, dut.fb_word, fb_words, feedback_word(fb_words));
          end
          word_errors++;
          errors++;
        end
        fb_words++;
      end
    end
  end

  // Number both streams as the interface description does
  // Transmit samples count from the first valid one, x(0). Feedback samples
  // count from x(0)'s cycle on, the first offset of them skipped, and each
  // side's gap counts from that side's first counted sample. Cycle 1 is the
  // one after capture_start.
  task automatic predict(input int offset, input int limit, input int timeout);
    int skipped;
    int tx_gap_count;
    int fb_gap_count;
    bit fb_open;
    expected_x_count = 0;
    expected_y_count = 0;
    expected_code = -1;
    expected_end = -1;
    skipped = 0;
    tx_gap_count = 0;
    fb_gap_count = 0;
    fb_open = 1'b0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      logic [53:0] entry;
      int code;
      entry = cycles[cycle-1];
      code = 0;

      // Take transmit samples
      if (expected_x_count < SAMPLES) begin
        if (entry[53]) begin
          expected_x[expected_x_count] = entry[52:25];
          expected_x_count++;
          tx_gap_count = 0;
        end else if (expected_x_count > 0) begin
          tx_gap_count++;
          if (tx_gap_count > limit) code = 1;
        end
      end

      // Take feedback samples from x(0)'s cycle on
      if (expected_x_count > 0 && expected_y_count < SAMPLES) begin
        if (entry[24]) begin
          fb_open = 1'b1;
          fb_gap_count = 0;
          if (skipped < offset) begin
            skipped++;
          end else begin
            expected_y[expected_y_count] = entry[23:0];
            expected_y_count++;
          end
        end else if (fb_open) begin
          fb_gap_count++;
          if (fb_gap_count > limit && code == 0) code = 2;
        end
      end

      // End or fail, lower codes first
      if (code != 0 || (expected_x_count == SAMPLES && expected_y_count == SAMPLES) || cycle >= timeout) begin
        expected_code = code != 0 ? code : (expected_x_count == SAMPLES && expected_y_count == SAMPLES) ? 0 : 3;
        expected_end = cycle;
        break;
      end
    end
    if (expected_code < 0) begin
      $display("check: the stimulus ends before the capture does");
      errors++;
    end
    for (int n = 0; n < SAMPLES; n++) begin
      samples[n] = {expected_x[n], expected_y[n]};
    end
  endtask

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
      $readmemh(path, model_samples);
    end
  endtask

  // Compare the prediction with the model's vectors
  task automatic compare_model(input int scenario);
    int mismatches;
    mismatches = 0;
    if (expected_code == 0) begin
      for (int n = 0; n < SAMPLES; n++) begin
        if (samples[n] !== model_samples[n]) mismatches++;
      end
    end
    if (expected_code != params[6*scenario+3] || expected_end != params[6*scenario+4] || mismatches != 0) begin
      $display("check: %s: predicted code %0d at cycle %0d, model code %0d at cycle %0d, %0d samples differ",
               names[scenario], expected_code, expected_end, params[6*scenario+3], params[6*scenario+4], mismatches);
      errors++;
    end else begin
      $display("case %s: prediction matches the model's vectors", names[scenario]);
    end
  endtask

  task automatic start_capture();
    pulse_count = 0;
    tx_words = 0;
    fb_words = 0;
    word_errors = 0;
    checking_writes = 1'b1;
    capture_start <= 1'b1;
    @(posedge clk);
    capture_start <= 1'b0;
  endtask

  // Capture the cycles against the prediction, then stream them
  task automatic run(input string name, input int offset, input int limit, input int timeout);
    capture_offset <= 8'(offset);
    gap_limit <= 16'(limit);
    capture_timeout <= 16'(timeout);
    @(posedge clk);
    start_capture();
    drive(CYCLES);
    repeat (4) @(posedge clk);
    checking_writes = 1'b0;
    if (pulse_count != 1) begin
      $display("check: %s: %0d done or error pulses", name, pulse_count);
      errors++;
    end
    if (pulse_edge != expected_end + PULSE_LATENCY) begin
      $display("check: %s: pulse %0d cycles after the start, expected %0d", name, pulse_edge,
               expected_end + PULSE_LATENCY);
      errors++;
    end
    if (pulse_error != (expected_code != 0) || pulse_code != expected_code) begin
      $display("check: %s: error %0d code %0d, expected code %0d", name, pulse_error, pulse_code, expected_code);
      errors++;
    end
    if (tx_words != expected_x_count / 2 || fb_words != expected_y_count / 2) begin
      $display("check: %s: %0d transmit and %0d feedback words written, expected %0d and %0d", name, tx_words,
               fb_words, expected_x_count / 2, expected_y_count / 2);
      errors++;
    end
    $display("case %s: code %0d, pulse %0d cycles after capture_start, %0d and %0d words written", name,
             pulse_code, pulse_edge, tx_words, fb_words);

    // Stream the captured samples twice
    if (expected_code == 0) begin
      stream_count = 0;
      stream_errors = 0;
      stream_done_count = 0;
      stream_passes <= 6'(STREAM_PASSES);
      stream_start <= 1'b1;
      @(posedge clk);
      stream_start <= 1'b0;
      repeat (STREAM_PASSES * SAMPLES + 8) @(posedge clk);
      if (stream_count != STREAM_PASSES * SAMPLES) begin
        $display("check: %s: %0d stream samples", name, stream_count);
        errors++;
      end
      if (stream_done_count != 1 || stream_done_edge != last_sample_edge + 1) begin
        $display("check: %s: stream_done %0d times, last at %0d, last sample at %0d", name,
                 stream_done_count, stream_done_edge, last_sample_edge);
        errors++;
      end
      if (stream_errors == 0) begin
        $display("case %s: %0d stream samples in order", name, stream_count);
      end else begin
        $display("check: %s: %0d of %0d stream samples differ", name, stream_errors, stream_count);
      end
    end
  endtask

  // Compose a capture: transmit valid from tx_first on, feedback in every cycle
  // The feedback's I part is its own cycle number, so that a misnumbered
  // sample shows where it came from.
  task automatic compose(input int tx_first);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      logic [31:0] noise;
      logic        transmit;
      transmit = cycle >= tx_first;
      noise = 32'(cycle) * 32'h9e3779b1;
      noise = noise ^ (noise >> 15);
      noise = noise * 32'h2c1b3c6d;
      noise = noise ^ (noise >> 13);
      cycles[cycle-1] = {transmit, noise[13:0], 14'(cycle), 1'b1, 12'(cycle), noise[31:20]};
    end
  endtask

  // Hold the feedback low in cycles first to first + length - 1
  task automatic pause(input int first, input int length);
    for (int cycle = first; cycle < first + length; cycle++) begin
      cycles[cycle-1][24] = 1'b0;
    end
  endtask

  // Check that a composed scenario gives what it was built for
  task automatic expect_outcome(input string name, input int code, input int end_cycle);
    if (expected_code != code || expected_end != end_cycle) begin
      $display("check: %s: prediction code %0d at cycle %0d, built for code %0d at cycle %0d", name,
               expected_code, expected_end, code, end_cycle);
      errors++;
    end
  endtask

  initial begin
    int offset;

    $readmemh("tests/cases/unit/adaptation/capture_params.hex", params);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Reset in the middle of a capture, then capture from the start
    $display("step: reset in the middle of a capture");
    load(0);
    @(posedge clk);
    start_capture();
    checking_writes = 1'b0;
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
      load(scenario);
      predict(params[6*scenario], params[6*scenario+1], params[6*scenario+2]);
      compare_model(scenario);
      run(names[scenario], params[6*scenario], params[6*scenario+1], params[6*scenario+2]);
    end

    // Transmit starts 325 cycles after the opening, feedback valid throughout
    $display("step: scenario late transmit");
    offset = 10;
    compose(326);
    predict(offset, GAP_LIMIT, 4000);
    expect_outcome("late transmit", 0, 326 + offset + SAMPLES - 1);
    for (int n = 0; n < SAMPLES; n++) begin
      if (expected_y[n][23:12] != 12'(326 + offset + n)) begin
        $display("check: late transmit: y(%0d) predicted from cycle %0d", n, expected_y[n][23:12]);
        errors++;
        break;
      end
    end
    run("late transmit", offset, GAP_LIMIT, 4000);

    // A feedback pause over the limit before x(0) is no gap
    $display("step: scenario feedback pause before x(0)");
    compose(401);
    pause(100, 60);
    predict(5, GAP_LIMIT, 4000);
    expect_outcome("feedback pause before x(0)", 0, 401 + 5 + SAMPLES - 1);
    run("feedback pause before x(0)", 5, GAP_LIMIT, 4000);

    // A pause one over the limit after x(0) is a gap, even among skipped samples
    $display("step: scenario feedback gap after x(0)");
    compose(401);
    pause(100, 60);
    pause(406, GAP_LIMIT + 1);
    predict(20, GAP_LIMIT, 4000);
    expect_outcome("feedback gap after x(0)", 2, 406 + GAP_LIMIT);
    run("feedback gap after x(0)", 20, GAP_LIMIT, 4000);

    // The timeout still counts from the opening, not from x(0)
    $display("step: scenario late transmit timeout");
    compose(501);
    predict(0, GAP_LIMIT, 1200);
    expect_outcome("late transmit timeout", 3, 1200);
    run("late transmit timeout", 0, GAP_LIMIT, 1200);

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
