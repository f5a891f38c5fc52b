// Sample capture and stream
module dpd_capture
  import dpd_pkg::*;
(
  input  logic        clk_cap,
  input  logic        rst,
  input  logic        capture_start,
  input  logic [7:0]  capture_offset,
  input  logic [15:0] gap_limit,
  input  logic [15:0] capture_timeout,
  input  logic        tx_out_valid,
  input  logic [13:0] tx_out_i,
  input  logic [13:0] tx_out_q,
  input  logic        fb_in_valid,
  input  logic [11:0] fb_in_i,
  input  logic [11:0] fb_in_q,
  input  logic        stream_start,
  input  logic [5:0]  stream_passes,
  output logic        capture_done,
  output logic        capture_error,
  output logic [2:0]  capture_error_code,
  output logic        stream_valid,
  output logic        stream_last,
  output logic [13:0] stream_x_i,
  output logic [13:0] stream_x_q,
  output logic [11:0] stream_y_i,
  output logic [11:0] stream_y_q,
  output logic        stream_done
);

  // Register the samples
  // The feedback register is placed at the south pins.
  logic        tx_valid;
  logic [13:0] tx_i;
  logic [13:0] tx_q;
  logic        fb_valid;
  logic [11:0] fb_i;
  logic [11:0] fb_q;

  always_ff @(posedge clk_cap) begin
    tx_valid <= tx_out_valid;
    tx_i <= tx_out_i;
    tx_q <= tx_out_q;
    fb_valid <= fb_in_valid;
    fb_i <= fb_in_i;
    fb_q <= fb_in_q;
  end

  // Decode the capture state
  logic        opening;
  logic        collecting;
  logic [10:0] tx_count;
  logic [10:0] fb_count;
  logic [7:0]  skip_count;
  logic        fb_started;
  logic        tx_started;
  logic [15:0] tx_gap;
  logic [15:0] fb_gap;
  logic [15:0] remaining;
  logic [7:0]  offset;
  logic [15:0] gap_allowed;

  logic tx_full;
  logic fb_full;
  logic tx_take;
  logic fb_arrive;
  logic fb_skip;
  logic fb_take;
  logic tx_open;
  logic tx_gap_hit;
  logic fb_gap_hit;
  logic tx_full_next;
  logic fb_full_next;
  logic expired;

  assign tx_full = tx_count[10];
  assign fb_full = fb_count[10];
  assign tx_take = collecting & tx_valid & ~tx_full;

  // Number feedback from x(0)'s cycle on
  // Feedback, its skipped samples and its gaps count only once the transmit
  // capture has begun, so that y(0) pairs with x(0) after a transmit pause.
  assign tx_open = tx_started | tx_valid;
  assign fb_arrive = collecting & tx_open & fb_valid & ~fb_full;
  assign fb_skip = fb_arrive & (skip_count != offset);
  assign fb_take = fb_arrive & ~fb_skip;
  assign tx_gap_hit = collecting & ~tx_valid & ~tx_full & (tx_count != '0) & (tx_gap == gap_allowed);
  assign fb_gap_hit = collecting & ~fb_valid & ~fb_full & fb_started & (fb_gap == gap_allowed);
  assign tx_full_next = tx_full | (tx_take & (tx_count[9:0] == 10'h3ff));
  assign fb_full_next = fb_full | (fb_take & (fb_count[9:0] == 10'h3ff));
  assign expired = (remaining[15:1] == '0);

  always_ff @(posedge clk_cap) begin
    if (rst) begin
      opening <= 1'b0;
      collecting <= 1'b0;
      capture_done <= 1'b0;
      capture_error <= 1'b0;
      capture_error_code <= ERROR_NONE;
    end else begin
      capture_done <= 1'b0;
      capture_error <= 1'b0;
      opening <= capture_start;
      if (capture_start) begin
        collecting <= 1'b0;
      end else if (opening) begin
        collecting <= 1'b1;
      end else if (collecting) begin
        // End or fail, lower codes first
        if (tx_gap_hit) begin
          collecting <= 1'b0;
          capture_error <= 1'b1;
          capture_error_code <= ERROR_TX_GAP;
        end else if (fb_gap_hit) begin
          collecting <= 1'b0;
          capture_error <= 1'b1;
          capture_error_code <= ERROR_FB_GAP;
        end else if (tx_full_next && fb_full_next) begin
          collecting <= 1'b0;
          capture_done <= 1'b1;
          capture_error_code <= ERROR_NONE;
        end else if (expired) begin
          collecting <= 1'b0;
          capture_error <= 1'b1;
          capture_error_code <= ERROR_CAPTURE_TIMEOUT;
        end
      end
    end
  end

  // Take the settings at the start
  always_ff @(posedge clk_cap) begin
    if (opening) begin
      offset <= capture_offset;
      gap_allowed <= gap_limit;
    end
  end

  // Count samples, gaps and time
  always_ff @(posedge clk_cap) begin
    if (rst || opening) begin
      tx_count <= '0;
      fb_count <= '0;
      skip_count <= '0;
      fb_started <= 1'b0;
      tx_started <= 1'b0;
      tx_gap <= '0;
      fb_gap <= '0;
      remaining <= capture_timeout;
    end else if (collecting) begin
      if (tx_take) begin
        tx_count <= tx_count + 11'd1;
        tx_started <= 1'b1;
      end
      if (fb_take) begin
        fb_count <= fb_count + 11'd1;
      end
      if (fb_skip) begin
        skip_count <= skip_count + 8'd1;
      end
      if (fb_arrive) begin
        fb_started <= 1'b1;
      end
      if (tx_valid) begin
        tx_gap <= '0;
      end else if (tx_count != '0) begin
        tx_gap <= tx_gap + 16'd1;
      end
      if (fb_valid) begin
        fb_gap <= '0;
      end else if (fb_started) begin
        fb_gap <= fb_gap + 16'd1;
      end
      if (!expired) begin
        remaining <= remaining - 16'd1;
      end
    end
  end

  // Pair samples into words
  // A word is written in the cycle after its odd sample, so the memory pins are driven from registers.
  logic [27:0] tx_even;
  logic [27:0] tx_odd;
  logic [23:0] fb_even;
  logic [23:0] fb_odd;
  logic        tx_write;
  logic        fb_write;
  logic [8:0]  tx_write_word;
  logic [8:0]  fb_write_word;
  logic [63:0] tx_word;
  logic [63:0] fb_word;

  always_ff @(posedge clk_cap) begin
    if (rst) begin
      tx_write <= 1'b0;
      fb_write <= 1'b0;
    end else begin
      tx_write <= tx_take & tx_count[0];
      fb_write <= fb_take & fb_count[0];
    end
  end

  always_ff @(posedge clk_cap) begin
    if (tx_take && !tx_count[0]) begin
      tx_even <= {tx_q, tx_i};
    end
    if (tx_take && tx_count[0]) begin
      tx_odd <= {tx_q, tx_i};
      tx_write_word <= tx_count[9:1];
    end
    if (fb_take && !fb_count[0]) begin
      fb_even <= {fb_q, fb_i};
    end
    if (fb_take && fb_count[0]) begin
      fb_odd <= {fb_q, fb_i};
      fb_write_word <= fb_count[9:1];
    end
  end

  // Sign-extend each part to 16 bits, {q, i} per sample
  assign tx_word = {{2{tx_odd[27]}}, tx_odd[27:14], {2{tx_odd[13]}}, tx_odd[13:0],
                    {2{tx_even[27]}}, tx_even[27:14], {2{tx_even[13]}}, tx_even[13:0]};
  assign fb_word = {{4{fb_odd[23]}}, fb_odd[23:12], {4{fb_odd[11]}}, fb_odd[11:0],
                    {4{fb_even[23]}}, fb_even[23:12], {4{fb_even[11]}}, fb_even[11:0]};

  // Step through the stream
  logic       streaming;
  logic [9:0] stream_index;
  logic [5:0] passes_left;
  logic       read_request;

  assign read_request = streaming & ~stream_index[0];

  always_ff @(posedge clk_cap) begin
    if (rst) begin
      streaming <= 1'b0;
    end else if (stream_start) begin
      streaming <= 1'b1;
    end else if (streaming && stream_index == 10'h3ff && passes_left == 6'd1) begin
      streaming <= 1'b0;
    end
  end

  always_ff @(posedge clk_cap) begin
    if (stream_start) begin
      stream_index <= '0;
      passes_left <= stream_passes;
    end else if (streaming) begin
      stream_index <= stream_index + 10'd1;
      if (stream_index == 10'h3ff) begin
        passes_left <= passes_left - 6'd1;
      end
    end
  end

  // Drive the memory ports
  logic [1:0]  tx_enable;
  logic [1:0]  fb_enable;
  logic [7:0]  tx_addr;
  logic [7:0]  fb_addr;
  logic [63:0] tx_read [2];
  logic [63:0] fb_read [2];

  assign tx_addr = tx_write ? tx_write_word[7:0] : stream_index[8:1];
  assign fb_addr = fb_write ? fb_write_word[7:0] : stream_index[8:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      tx_enable[bank] = tx_write ? (tx_write_word[8] == bank[0]) : (read_request & (stream_index[9] == bank[0]));
      fb_enable[bank] = fb_write ? (fb_write_word[8] == bank[0]) : (read_request & (stream_index[9] == bank[0]));
    end
  end

  dpd_sram_256x64 u_mem_tx0 (
    .clk        (clk_cap),
    .enable     (tx_enable[0]),
    .write      (tx_write),
    .addr       (tx_addr),
    .write_data (tx_word),
    .read_data  (tx_read[0])
  );

  dpd_sram_256x64 u_mem_tx1 (
    .clk        (clk_cap),
    .enable     (tx_enable[1]),
    .write      (tx_write),
    .addr       (tx_addr),
    .write_data (tx_word),
    .read_data  (tx_read[1])
  );

  dpd_sram_256x64 u_mem_fb0 (
    .clk        (clk_cap),
    .enable     (fb_enable[0]),
    .write      (fb_write),
    .addr       (fb_addr),
    .write_data (fb_word),
    .read_data  (fb_read[0])
  );

  dpd_sram_256x64 u_mem_fb1 (
    .clk        (clk_cap),
    .enable     (fb_enable[1]),
    .write      (fb_write),
    .addr       (fb_addr),
    .write_data (fb_word),
    .read_data  (fb_read[1])
  );

  // Split the words read
  // The odd sample is held, since it goes out a cycle after the even one.
  logic        read_valid;
  logic        read_odd;
  logic        read_bank;
  logic        read_last;
  logic        read_final;
  logic [63:0] tx_data;
  logic [63:0] fb_data;
  logic [13:0] hold_x_i;
  logic [13:0] hold_x_q;
  logic [11:0] hold_y_i;
  logic [11:0] hold_y_q;
  logic        stream_final;

  always_ff @(posedge clk_cap) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_final <= 1'b0;
      stream_valid <= 1'b0;
      stream_last <= 1'b0;
      stream_final <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      read_valid <= streaming;
      read_last <= streaming & (stream_index == 10'h3ff);
      read_final <= streaming & (stream_index == 10'h3ff) & (passes_left == 6'd1);
      stream_valid <= read_valid;
      stream_last <= read_last;
      stream_final <= read_final;
      stream_done <= stream_final;
    end
  end

  always_ff @(posedge clk_cap) begin
    read_odd <= stream_index[0];
    read_bank <= stream_index[9];
  end

  assign tx_data = read_bank ? tx_read[1] : tx_read[0];
  assign fb_data = read_bank ? fb_read[1] : fb_read[0];

  always_ff @(posedge clk_cap) begin
    if (read_odd) begin
      stream_x_i <= hold_x_i;
      stream_x_q <= hold_x_q;
      stream_y_i <= hold_y_i;
      stream_y_q <= hold_y_q;
    end else begin
      stream_x_i <= tx_data[13:0];
      stream_x_q <= tx_data[29:16];
      stream_y_i <= fb_data[11:0];
      stream_y_q <= fb_data[27:16];
      hold_x_i <= tx_data[45:32];
      hold_x_q <= tx_data[61:48];
      hold_y_i <= fb_data[43:32];
      hold_y_q <= fb_data[59:48];
    end
  end

endmodule
