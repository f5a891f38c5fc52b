// Capture, basis and correlation testbench
`timescale 1ns/1ps

module tb_adaptation #(
  parameter int LANES = 1
);

  localparam int CYCLES = 2400;
  localparam int WORDS = 108;
  localparam int PASSES = (54 + LANES - 1) / LANES;

  // Stream and basis latency, the lane pipeline, and one cycle a word
  localparam int DONE_CYCLES = PASSES * 1024 + 14 + 2 * LANES;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        capture_start = 1'b0;
  logic [7:0]  capture_offset = '0;
  logic [15:0] gap_limit = '0;
  logic [15:0] capture_timeout = '0;
  logic        tx_out_valid = 1'b0;
  logic [13:0] tx_out_i = '0;
  logic [13:0] tx_out_q = '0;
  logic        fb_in_valid = 1'b0;
  logic [11:0] fb_in_i = '0;
  logic [11:0] fb_in_q = '0;
  logic        stream_start = 1'b0;
  logic [5:0]  stream_passes = '0;
  logic        corr_start = 1'b0;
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
  logic        basis_valid;
  logic        basis_row;
  logic        basis_last;
  logic [9*18-1:0] basis_i;
  logic [9*18-1:0] basis_q;
  logic [17:0] target_i;
  logic [17:0] target_q;
  logic        corr_mem_write;
  logic [6:0]  corr_mem_addr;
  logic [63:0] corr_mem_data;
  logic        corr_done;

  dpd_capture u_cap (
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

  dpd_basis u_basis (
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

  dpd_corr #(.CORR_LANES(LANES)) u_corr (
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

  logic [31:0] params [36];
  logic [53:0] cycles [CYCLES];
  logic [63:0] expected [WORDS];
  logic [63:0] memory [128];
  int          writes [128];
  int          cycle = 0;
  int          capture_begin = 0;
  int          capture_edge = 0;
  int          capture_failed = 0;
  int          start_edge = 0;
  int          done_edge = 0;
  int          stream_done_edge = 0;
  int          done_count = 0;
  int          errors = 0;

  // Record the pulses and the memory writes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (capture_start) begin
      capture_begin = cycle;
    end
    if (!rst && (capture_done || capture_error)) begin
      capture_edge = cycle;
      capture_failed = capture_error;
    end
    if (corr_start) begin
      start_edge = cycle;
    end
    if (!rst && stream_done) begin
      stream_done_edge = cycle;
    end
    if (!rst && corr_mem_write) begin
      memory[corr_mem_addr] = corr_mem_data;
      writes[corr_mem_addr]++;
    end
    if (!rst && corr_done) begin
      done_count++;
      done_edge = cycle;
    end
  end

  initial begin
    $readmemh("tests/cases/unit/adaptation/capture_params.hex", params);
    $readmemh("tests/cases/unit/adaptation/capture_offset255_cycles.hex", cycles);
    $readmemh("tests/cases/unit/adaptation/corr_offset255.hex", expected);
    for (int word = 0; word < 128; word++) begin
      writes[word] = 0;
    end
    capture_offset <= params[6][7:0];
    gap_limit <= params[7][15:0];
    capture_timeout <= params[8][15:0];

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Capture with an offset of 255
    $display("step: capture");
    capture_start <= 1'b1;
    @(posedge clk);
    capture_start <= 1'b0;
    for (int index = 0; index < CYCLES && capture_edge == 0; index++) begin
      {tx_out_valid, tx_out_i, tx_out_q, fb_in_valid, fb_in_i, fb_in_q} <= cycles[index];
      @(posedge clk);
    end
    tx_out_valid <= 1'b0;
    fb_in_valid <= 1'b0;
    if (capture_edge == 0 || capture_failed) begin
      $display("check: capture failed");
      errors++;
    end
    $display("case capture: done %0d cycles after capture_start", capture_edge - capture_begin);

    // Stream every pass into the lanes
    $display("step: correlation, %0d lanes, %0d passes", LANES, PASSES);
    repeat (3) @(posedge clk);
    stream_passes <= 6'(PASSES);
    stream_start <= 1'b1;
    corr_start <= 1'b1;
    @(posedge clk);
    stream_start <= 1'b0;
    corr_start <= 1'b0;
    while (done_count == 0 && cycle - start_edge < PASSES * 1024 + 200) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (done_count != 1) begin
      $display("check: corr_done pulsed %0d times", done_count);
      errors++;
    end
    if (stream_done_edge <= start_edge || stream_done_edge >= done_edge) begin
      $display("check: stream_done at %0d, outside the correlation", stream_done_edge - start_edge);
      errors++;
    end
    for (int word = 0; word < WORDS; word++) begin
      if (writes[word] != 1 || memory[word] !== expected[word]) begin
        if (errors < 10) begin
          $display("check: word %0d written %0d times, %016h, expected %016h", word, writes[word], memory[word],
                   expected[word]);
        end
        errors++;
      end
    end
    if (done_edge - start_edge != DONE_CYCLES) begin
      $display("check: corr_done %0d cycles after corr_start, expected %0d", done_edge - start_edge, DONE_CYCLES);
      errors++;
    end
    $display("case correlation: corr_done %0d cycles after corr_start", done_edge - start_edge);

    $display("adaptation: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("adaptation bench failed");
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
