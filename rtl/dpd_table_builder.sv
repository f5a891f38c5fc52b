// Gain table builder
module dpd_table_builder (
  input  logic             clk_solve,
  input  logic             rst,
  input  logic             build_start,
  input  logic [18*32-1:0] coefficients,
  input  logic             active_bank,
  output logic             table_write,
  output logic             table_write_end,
  output logic [1:0]       table_write_tap,
  output logic             table_write_bank,
  output logic [5:0]       table_write_addr,
  output logic [27:0]      table_write_data,
  output logic             table_busy,
  output logic [7:0]       saturated_count
);

  localparam int BINS = 64;
  localparam int PRODUCT_WIDTH = 42;
  localparam int SCALE_DIGITS = 9;
  localparam logic [17:0] UNIT_SCALE = 18'h10000;
  localparam logic [PRODUCT_WIDTH-1:0] ROUNDING = PRODUCT_WIDTH'(1) << 21;

  // Build the squared and fourth-power radius constants
  function automatic logic [BINS*16-1:0] square_constants();
    logic [BINS*16-1:0] values;
    longint odd;
    for (int bin = 0; bin < BINS; bin++) begin
      odd = 2 * bin + 1;
      values[bin*16 +: 16] = 16'(4 * odd * odd);
    end
    return values;
  endfunction

  function automatic logic [BINS*16-1:0] fourth_constants();
    logic [BINS*16-1:0] values;
    longint odd;
    for (int bin = 0; bin < BINS; bin++) begin
      odd = 2 * bin + 1;
      values[bin*16 +: 16] = 16'((odd * odd * odd * odd + 2048) >> 12);
    end
    return values;
  endfunction

  // Encode a scale as radix-4 Booth digits {negative, two, one}
  function automatic logic [SCALE_DIGITS*3-1:0] booth_digits(input logic [17:0] value);
    logic [SCALE_DIGITS*3-1:0] digits;
    logic [18:0] extended;
    extended = {value, 1'b0};
    for (int digit = 0; digit < SCALE_DIGITS; digit++) begin
      digits[3*digit] = extended[2*digit+1] ^ extended[2*digit];
      digits[3*digit+1] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit])
                          | (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
      digits[3*digit+2] = extended[2*digit+2];
    end
    return digits;
  endfunction

  function automatic logic [BINS*SCALE_DIGITS*3-1:0] digit_table(input logic [BINS*16-1:0] values);
    logic [BINS*SCALE_DIGITS*3-1:0] table_bits;
    for (int bin = 0; bin < BINS; bin++) begin
      table_bits[bin*SCALE_DIGITS*3 +: SCALE_DIGITS*3] = booth_digits({2'b00, values[bin*16 +: 16]});
    end
    return table_bits;
  endfunction

  localparam logic [BINS*SCALE_DIGITS*3-1:0] SQUARE_DIGITS = digit_table(square_constants());
  localparam logic [BINS*SCALE_DIGITS*3-1:0] FOURTH_DIGITS = digit_table(fourth_constants());
  localparam logic [SCALE_DIGITS*3-1:0] UNIT_DIGITS = booth_digits(UNIT_SCALE);

  // Control state
  logic       busy;
  logic       bank_pending;
  logic       issuing;
  logic [1:0] issue_tap;
  logic [5:0] issue_bin;
  logic       issue_part;
  logic [1:0] issue_order;
  logic       last_issue;
  logic [1:0] write_tap;
  logic [5:0] write_bin;
  logic       write_entry;
  logic       last_write;
  logic       final_write;
  logic       draining;
  logic [1:0] drain_count;
  logic       drain_done;

  assign last_issue = issue_tap == 2'd2 && issue_bin == 6'd63 && issue_part && issue_order == 2'd2;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      busy <= 1'b0;
      bank_pending <= 1'b0;
      issuing <= 1'b0;
      issue_tap <= 2'd0;
      issue_bin <= 6'd0;
      issue_part <= 1'b0;
      issue_order <= 2'd0;
    end else if (build_start) begin
      busy <= 1'b1;
      bank_pending <= 1'b1;
      issuing <= 1'b1;
      issue_tap <= 2'd0;
      issue_bin <= 6'd0;
      issue_part <= 1'b0;
      issue_order <= 2'd0;
    end else begin
      bank_pending <= 1'b0;
      if (drain_done) begin
        busy <= 1'b0;
      end
      if (issuing) begin
        if (last_issue) begin
          issuing <= 1'b0;
        end
        if (issue_order != 2'd2) begin
          issue_order <= issue_order + 2'd1;
        end else begin
          issue_order <= 2'd0;
          issue_part <= ~issue_part;
          if (issue_part) begin
            if (issue_bin == 6'd63) begin
              issue_tap <= issue_tap + 2'd1;
            end
            issue_bin <= issue_bin + 6'd1;
          end
        end
      end
    end
  end

  assign table_busy = build_start | busy;

  // Take the bank that is idle after a swap in the start cycle
  always_ff @(posedge clk_solve) begin
    if (bank_pending) begin
      table_write_bank <= ~active_bank;
    end
  end

  // Select the coefficient word of this step
  logic [4:0]  word_index;
  logic [31:0] word;
  logic        word_sign;
  logic [7:0]  word_exponent;
  logic [23:0] word_significand;
  logic [7:0]  shift_amount;

  assign word_index = 5'(6 * issue_tap) + 5'(2 * issue_order) + 5'(issue_part);

  always_comb begin
    word = 32'd0;
    for (int index = 0; index < 18; index++) begin
      if (word_index == 5'(index)) begin
        word = coefficients[index*32 +: 32];
      end
    end
  end

  assign word_sign = word[31];
  assign word_exponent = word[30:23];
  assign word_significand = {1'b1, word[22:0]};
  assign shift_amount = 8'd131 - word_exponent;

  // Stage 1: align the significand
  logic        align_valid;
  logic [23:0] align_value;
  logic        align_sign;
  logic        align_overflow;
  logic        align_zero;
  logic [1:0]  align_order;
  logic [5:0]  align_bin;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= issuing & ~build_start;
    end
  end

  // NaN reads as zero, infinity and exponents from 132 on saturate
  always_ff @(posedge clk_solve) begin
    align_value <= word_significand >> shift_amount[4:0];
    align_sign <= word_sign;
    align_overflow <= word_exponent >= 8'd132 && !(word_exponent == 8'hFF && word[22:0] != 23'd0);
    align_zero <= word_exponent <= 8'd107 || (word_exponent == 8'hFF && word[22:0] != 23'd0);
    align_order <= issue_order;
    align_bin <= issue_bin;
  end

  // Stage 2: round, sign and saturate; pick the radius digits
  logic        operand_valid;
  logic [24:0] signed_value;
  logic [24:0] incremented;
  logic [23:0] rounded;
  logic        rounded_over;
  logic [23:0] converted;
  logic [23:0] operand_coefficient;
  logic [SCALE_DIGITS*3-1:0] operand_digits;

  // Round and negate in one increment, since -((v + 1) >> 1) equals (~v + 1) >>> 1
  assign signed_value = align_sign ? ~{1'b0, align_value} : {1'b0, align_value};
  assign incremented = signed_value + 25'd1;
  assign rounded = incremented[24:1];

  // Detect the one positive value that rounds to 2^23 beside the carry chain
  assign rounded_over = !align_sign && &align_value;

  always_comb begin
    if (align_overflow) begin
      converted = align_sign ? 24'h800000 : 24'h7FFFFF;
    end else if (align_zero) begin
      converted = 24'd0;
    end else if (rounded_over) begin
      converted = 24'h7FFFFF;
    end else begin
      converted = rounded;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= align_valid & ~build_start;
    end
  end

  always_ff @(posedge clk_solve) begin
    operand_coefficient <= converted;
    case (align_order)
      2'd0: operand_digits <= UNIT_DIGITS;
      2'd1: operand_digits <= SQUARE_DIGITS[align_bin*SCALE_DIGITS*3 +: SCALE_DIGITS*3];
      default: operand_digits <= FOURTH_DIGITS[align_bin*SCALE_DIGITS*3 +: SCALE_DIGITS*3];
    endcase
  end

  // Stage 3: multiply to carry-save form
  logic                                  product_valid;
  logic [SCALE_DIGITS*PRODUCT_WIDTH-1:0] partial_rows;
  logic                                  last_negative;
  logic [PRODUCT_WIDTH-1:0]              extra_row;
  logic [2*PRODUCT_WIDTH-1:0]            reduced;
  logic [PRODUCT_WIDTH-1:0]              product_sum;
  logic [PRODUCT_WIDTH-1:0]              product_carry;

  // Take the scale's Booth digits from stage 2, so no encoder is on this path.
  // The rows and the reduction are those of dpd_multiplier for 24 x 18 bits.
  dpd_booth_rows #(
    .A_WIDTH (24),
    .DIGITS  (SCALE_DIGITS),
    .WIDTH   (PRODUCT_WIDTH)
  ) u_rows (
    .multiplicand  (operand_coefficient),
    .digits        (operand_digits),
    .rows          (partial_rows),
    .last_negative (last_negative)
  );

  assign extra_row = PRODUCT_WIDTH'(last_negative) << (2 * SCALE_DIGITS - 2);

  dpd_csa_reduce #(
    .ROWS     (SCALE_DIGITS + 1),
    .WIDTH    (PRODUCT_WIDTH),
    .OUT_ROWS (2)
  ) u_reduce (
    .rows    ({extra_row, partial_rows}),
    .reduced (reduced)
  );

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid & ~build_start;
    end
  end

  always_ff @(posedge clk_solve) begin
    product_sum <= reduced[PRODUCT_WIDTH-1:0];
    product_carry <= reduced[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
  end

  // Stage 4: accumulate the three terms of one part
  logic [PRODUCT_WIDTH-1:0] total;
  logic [PRODUCT_WIDTH-1:0] total_base;
  logic [1:0]               total_order;
  logic                     total_part;
  logic                     part_ready;
  logic                     part_is_q;
  logic [19:0]              part_value;

  assign total_base = total_order == 2'd0 ? ROUNDING : total;

  always_ff @(posedge clk_solve) begin
    if (rst || build_start) begin
      total_order <= 2'd0;
      total_part <= 1'b0;
      part_ready <= 1'b0;
      part_is_q <= 1'b0;
    end else begin
      part_ready <= product_valid && total_order == 2'd2;
      part_is_q <= total_part;
      if (product_valid) begin
        if (total_order == 2'd2) begin
          total_order <= 2'd0;
          total_part <= ~total_part;
        end else begin
          total_order <= total_order + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_solve) begin
    if (product_valid) begin
      total <= total_base + product_sum + product_carry;
    end
  end

  assign part_value = total[41:22];

  // Saturate the rounded part to Q2.12
  logic [13:0] part_entry;
  logic        part_clamped;

  assign part_clamped = part_value[19:13] != {7{part_value[13]}};

  always_comb begin
    if (!part_clamped) begin
      part_entry = part_value[13:0];
    end else if (part_value[19]) begin
      part_entry = 14'h2000;
    end else begin
      part_entry = 14'h1FFF;
    end
  end

  // Stage W0: write each entry, then the end marker
  logic [13:0] held_i;
  logic        held_clamped;

  assign write_entry = part_ready & part_is_q;
  assign last_write = write_tap == 2'd2 && write_bin == 6'd63;
  assign drain_done = draining && drain_count == 2'd3;

  always_ff @(posedge clk_solve) begin
    if (part_ready && !part_is_q) begin
      held_i <= part_entry;
      held_clamped <= part_clamped;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (write_entry) begin
      table_write_data <= {part_entry, held_i};
      table_write_tap <= write_tap;
      table_write_addr <= write_bin;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      table_write <= 1'b0;
      table_write_end <= 1'b0;
      final_write <= 1'b0;
      write_tap <= 2'd0;
      write_bin <= 6'd0;
      saturated_count <= 8'd0;
      draining <= 1'b0;
      drain_count <= 2'd0;
    end else if (build_start) begin
      table_write <= 1'b0;
      table_write_end <= 1'b0;
      final_write <= 1'b0;
      write_tap <= 2'd0;
      write_bin <= 6'd0;
      saturated_count <= 8'd0;
      draining <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      table_write <= write_entry;
      final_write <= write_entry & last_write;
      table_write_end <= final_write;
      if (write_entry) begin
        write_bin <= write_bin + 6'd1;
        if (write_bin == 6'd63) begin
          write_tap <= write_tap + 2'd1;
        end
        if (held_clamped || part_clamped) begin
          saturated_count <= saturated_count + 8'd1;
        end
      end
      // Hold busy until the marker has left stage W3
      if (table_write_end) begin
        draining <= 1'b1;
        drain_count <= 2'd1;
      end else if (draining) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'd3) begin
          draining <= 1'b0;
        end
      end
    end
  end

endmodule
