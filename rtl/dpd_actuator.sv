// Predistortion actuator
module dpd_actuator (
  input  logic clk,
  input  logic clk_act,
  input  logic rst,

  input  logic tx_in_valid,
  input  logic tx_in_frame,
  input  logic signed [13:0] tx_in_i,
  input  logic signed [13:0] tx_in_q,
  output logic tx_out_valid,
  output logic tx_out_frame,
  output logic signed [13:0] tx_out_i,
  output logic signed [13:0] tx_out_q,

  input  logic bypass,

  input  logic table_write,
  input  logic table_write_end,
  input  logic [1:0] table_write_tap,
  input  logic table_write_bank,
  input  logic [5:0] table_write_addr,
  input  logic [27:0] table_write_data,

  input  logic swap_disarm,
  input  logic swap_command,
  output logic swap_arming,

  output logic act_wake,
  output logic active_bank,
  output logic swap_armed
);

  localparam int TAPS = 3;
  localparam int DIGITS = 7;
  localparam int SAMPLE_DIGITS = 2 * 3 * DIGITS;
  localparam int SQUARE_WIDTH = 28;
  localparam int SQUARE_ROWS = 2 * DIGITS + 2;
  localparam int ACC_WIDTH = 30;
  localparam int PRODUCTS = 2 * TAPS;
  localparam int ACC_ROWS = PRODUCTS * (DIGITS + 1);
  localparam int MIDDLE_ROWS = 8;

  // Each Booth product sums to its value plus 2^28 modulo 2^30. Six of them
  // leave 6 * 2^28, removed by adding 2^29, and the rounding half is 2^11.
  localparam logic [ACC_WIDTH-1:0] ACC_CONSTANT = ACC_WIDTH'(1) << 29 | ACC_WIDTH'(1) << 11;

  // Stage registers
  logic stage1_valid;
  logic stage1_frame;
  logic stage1_bank;
  logic stage1_bypass;
  logic signed [13:0] stage1_i;
  logic signed [13:0] stage1_q;

  logic stage2_valid;
  logic stage2_frame;
  logic stage2_bank;
  logic stage2_bypass;
  logic signed [13:0] stage2_i;
  logic signed [13:0] stage2_q;
  logic [SQUARE_WIDTH-1:0] stage2_square_sum;
  logic [SQUARE_WIDTH-1:0] stage2_square_carry;

  logic stage3_valid;
  logic stage3_frame;
  logic stage3_bank;
  logic stage3_bypass;
  logic signed [13:0] stage3_i;
  logic signed [13:0] stage3_q;
  logic [13:0] stage3_level;

  logic stage4_valid;
  logic stage4_frame;
  logic stage4_bank;
  logic stage4_bypass;
  logic signed [13:0] stage4_i;
  logic signed [13:0] stage4_q;
  logic [TAPS*SAMPLE_DIGITS-1:0] delay_digits;
  logic [11:0] delay_index;

  logic stage5_valid;
  logic stage5_frame;
  logic stage5_bank;
  logic stage5_bypass;
  logic signed [13:0] stage5_i;
  logic signed [13:0] stage5_q;
  logic [TAPS*SAMPLE_DIGITS-1:0] stage5_digits;
  logic [TAPS*28-1:0] stage5_gain;

  logic stage6_valid;
  logic stage6_frame;
  logic stage6_bypass;
  logic signed [13:0] stage6_i;
  logic signed [13:0] stage6_q;
  logic [MIDDLE_ROWS*ACC_WIDTH-1:0] stage6_rows_i;
  logic [MIDDLE_ROWS*ACC_WIDTH-1:0] stage6_rows_q;

  logic stage7_valid;
  logic stage7_frame;
  logic stage7_bypass;
  logic signed [13:0] stage7_i;
  logic signed [13:0] stage7_q;
  logic [2*ACC_WIDTH-1:0] stage7_pair_i;
  logic [2*ACC_WIDTH-1:0] stage7_pair_q;

  logic stage8_valid;
  logic stage8_frame;
  logic signed [13:0] stage8_i;
  logic signed [13:0] stage8_q;

  logic write3_valid;
  logic write3_end;
  logic [1:0] write3_tap;
  logic write3_bank;
  logic [5:0] write3_addr;
  logic [27:0] write3_data;

  // Swap decision
  logic frame_swap;
  logic pipeline_busy;
  logic command_swap;
  logic swap;

  assign frame_swap = tx_in_valid & tx_in_frame & swap_armed;
  assign pipeline_busy = tx_in_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid | tx_out_valid;
  assign command_swap = swap_command & swap_armed & ~pipeline_busy;
  assign swap = frame_swap | command_swap;
  assign swap_arming = write3_end & ~swap & ~swap_disarm;

  // Update swap state; a disarm or a swap wins over the end marker
  always_ff @(posedge clk) begin
    if (rst) begin
      active_bank <= 1'b0;
      swap_armed <= 1'b0;
    end else begin
      active_bank <= active_bank ^ swap;
      if (swap | swap_disarm) begin
        swap_armed <= 1'b0;
      end else if (write3_end) begin
        swap_armed <= 1'b1;
      end
    end
  end

  assign act_wake = tx_in_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid;

  // Stage 1: input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= tx_in_valid;
    end
  end

  // Take sample data only when a sample is presented
  // Holding stage 1 keeps the squaring logic behind it quiet while the
  // transmitter is off, whatever the pins carry. The frame bit is taken in
  // every cycle, so that a reset leaves tx_out_frame known.
  always_ff @(posedge clk) begin
    if (tx_in_valid) begin
      stage1_i <= tx_in_i;
      stage1_q <= tx_in_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_frame <= tx_in_frame;
    stage1_bank <= active_bank ^ frame_swap;
    stage1_bypass <= bypass;
  end

  // Stage 2: I^2 + Q^2 in carry-save form
  logic [3*DIGITS-1:0] square_digits_i;
  logic [3*DIGITS-1:0] square_digits_q;
  logic [DIGITS*SQUARE_WIDTH-1:0] square_rows_i;
  logic [DIGITS*SQUARE_WIDTH-1:0] square_rows_q;
  logic square_negative_i;
  logic square_negative_q;
  logic [2*SQUARE_WIDTH-1:0] square_pair;

  dpd_booth_encoder #(.WIDTH(14), .DIGITS(DIGITS)) u_square_encoder_i (
    .value(stage1_i),
    .digits(square_digits_i)
  );

  dpd_booth_encoder #(.WIDTH(14), .DIGITS(DIGITS)) u_square_encoder_q (
    .value(stage1_q),
    .digits(square_digits_q)
  );

  dpd_booth_rows #(.A_WIDTH(14), .DIGITS(DIGITS), .WIDTH(SQUARE_WIDTH)) u_square_rows_i (
    .multiplicand(stage1_i),
    .digits(square_digits_i),
    .rows(square_rows_i),
    .last_negative(square_negative_i)
  );

  dpd_booth_rows #(.A_WIDTH(14), .DIGITS(DIGITS), .WIDTH(SQUARE_WIDTH)) u_square_rows_q (
    .multiplicand(stage1_q),
    .digits(square_digits_q),
    .rows(square_rows_q),
    .last_negative(square_negative_q)
  );

  dpd_csa_reduce #(.ROWS(SQUARE_ROWS), .WIDTH(SQUARE_WIDTH), .OUT_ROWS(2)) u_square_reduce (
    .rows({SQUARE_WIDTH'(square_negative_q) << 12, SQUARE_WIDTH'(square_negative_i) << 12, square_rows_q, square_rows_i}),
    .reduced(square_pair)
  );

  always_ff @(posedge clk_act) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    stage2_frame <= stage1_frame;
    stage2_bank <= stage1_bank;
    stage2_bypass <= stage1_bypass;
    stage2_i <= stage1_i;
    stage2_q <= stage1_q;
    stage2_square_sum <= square_pair[SQUARE_WIDTH-1:0];
    stage2_square_carry <= square_pair[2*SQUARE_WIDTH-1:SQUARE_WIDTH];
  end

  // Stage 3: |x|^2, keeping the bits above the bin scale 2^14
  logic [SQUARE_WIDTH-1:0] square;

  assign square = stage2_square_sum + stage2_square_carry;

  always_ff @(posedge clk_act) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    stage3_frame <= stage2_frame;
    stage3_bank <= stage2_bank;
    stage3_bypass <= stage2_bypass;
    stage3_i <= stage2_i;
    stage3_q <= stage2_q;
    stage3_level <= square[SQUARE_WIDTH-1:14];
  end

  // Stage 4: bin index from 63 constant compares
  logic [64:1] above;
  logic [5:0] index;

  always_comb begin
    for (int bin = 1; bin < 64; bin++) begin
      above[bin] = stage3_level >= 14'(bin * bin);
    end
    above[64] = 1'b0;
  end

  // Convert the thermometer code to binary
  always_comb begin
    index = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int bin = 1; bin < 64; bin++) begin
        if (bin % (2 << bit_index) == (1 << bit_index)) begin
          index[bit_index] = index[bit_index] | (above[bin] & ~above[bin+(1<<bit_index)]);
        end
      end
    end
  end

  // Encode the new sample for the delay line
  logic [SAMPLE_DIGITS-1:0] new_digits;

  dpd_booth_encoder #(.WIDTH(14), .DIGITS(DIGITS)) u_encoder_i (
    .value(stage3_i),
    .digits(new_digits[3*DIGITS-1:0])
  );

  dpd_booth_encoder #(.WIDTH(14), .DIGITS(DIGITS)) u_encoder_q (
    .value(stage3_q),
    .digits(new_digits[SAMPLE_DIGITS-1:3*DIGITS])
  );

  // Advance the tap delay line on valid samples only
  always_ff @(posedge clk_act) begin
    if (rst) begin
      delay_digits <= '0;
      delay_index <= '0;
    end else if (stage3_valid) begin
      delay_digits <= {delay_digits[2*SAMPLE_DIGITS-1:0], new_digits};
      delay_index <= {delay_index[5:0], index};
    end
  end

  always_ff @(posedge clk_act) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    stage4_frame <= stage3_frame;
    stage4_bank <= stage3_bank;
    stage4_bypass <= stage3_bypass;
    stage4_i <= stage3_i;
    stage4_q <= stage3_q;
  end

  // Write stage W3
  always_ff @(posedge clk_act) begin
    if (rst) begin
      write3_valid <= 1'b0;
    end else begin
      write3_valid <= table_write;
    end
  end

  always_ff @(posedge clk_act) begin
    write3_tap <= table_write_tap;
    write3_bank <= table_write_bank;
    write3_addr <= table_write_addr;
    write3_data <= table_write_data;
  end

  // Keep the end marker on the free clock, so that it always leaves W3
  // even if the gated clock stops right after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write3_end <= 1'b0;
    end else begin
      write3_end <= table_write_end;
    end
  end

  // Gain tables; a sample reads only its own bank
  logic [TAPS*6-1:0] read_addr;
  logic [TAPS*2*28-1:0] read_data;

  assign read_addr = {delay_index, index};

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic write_hit;
      logic read_hit;

      assign write_hit = write3_valid & (write3_tap == tap) & (write3_bank == bank);
      assign read_hit = stage3_valid & (stage3_bank == bank);

      dpd_sram_64x28 u_table (
        .clk(clk_act),
        .enable(write_hit | read_hit),
        .write(write_hit),
        .addr(write_hit ? write3_addr : read_addr[6*tap +: 6]),
        .write_data(write3_data),
        .read_data(read_data[28*(2*tap+bank) +: 28])
      );
    end
  end

  // Stage 5: gains selected by the sample's bank
  always_ff @(posedge clk_act) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    stage5_frame <= stage4_frame;
    stage5_bank <= stage4_bank;
    stage5_bypass <= stage4_bypass;
    stage5_i <= stage4_i;
    stage5_q <= stage4_q;
    stage5_digits <= delay_digits;
    for (int tap = 0; tap < TAPS; tap++) begin
      stage5_gain[28*tap +: 28] <= read_data[28*(2*tap+stage4_bank) +: 28];
    end
  end

  // Stage 6: partial products and the first three 4-2 levels
  logic [ACC_ROWS*ACC_WIDTH-1:0] rows_i;
  logic [ACC_ROWS*ACC_WIDTH-1:0] rows_q;
  logic [PRODUCTS-1:0] negative_i;
  logic [PRODUCTS-1:0] negative_q;
  logic [MIDDLE_ROWS*ACC_WIDTH-1:0] middle_i;
  logic [MIDDLE_ROWS*ACC_WIDTH-1:0] middle_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
    logic signed [13:0] gain_i;
    logic signed [13:0] gain_q;
    logic [3*DIGITS-1:0] digits_i;
    logic [3*DIGITS-1:0] digits_q;
    logic [3*DIGITS-1:0] digits_minus_q;

    assign gain_i = stage5_gain[28*tap +: 14];
    assign gain_q = stage5_gain[28*tap+14 +: 14];
    assign digits_i = stage5_digits[SAMPLE_DIGITS*tap +: 3*DIGITS];
    assign digits_q = stage5_digits[SAMPLE_DIGITS*tap+3*DIGITS +: 3*DIGITS];

    // Negate x_q by inverting the sign of every digit
    assign digits_minus_q = digits_q ^ {DIGITS{3'b100}};

    // Form x_i * g_i - x_q * g_q
    dpd_booth_rows #(.A_WIDTH(14), .DIGITS(DIGITS), .WIDTH(ACC_WIDTH)) u_rows_ii (
      .multiplicand(gain_i),
      .digits(digits_i),
      .rows(rows_i[ACC_WIDTH*DIGITS*(2*tap) +: ACC_WIDTH*DIGITS]),
      .last_negative(negative_i[2*tap])
    );

    dpd_booth_rows #(.A_WIDTH(14), .DIGITS(DIGITS), .WIDTH(ACC_WIDTH)) u_rows_qq (
      .multiplicand(gain_q),
      .digits(digits_minus_q),
      .rows(rows_i[ACC_WIDTH*DIGITS*(2*tap+1) +: ACC_WIDTH*DIGITS]),
      .last_negative(negative_i[2*tap+1])
    );

    // Form x_i * g_q + x_q * g_i
    dpd_booth_rows #(.A_WIDTH(14), .DIGITS(DIGITS), .WIDTH(ACC_WIDTH)) u_rows_iq (
      .multiplicand(gain_q),
      .digits(digits_i),
      .rows(rows_q[ACC_WIDTH*DIGITS*(2*tap) +: ACC_WIDTH*DIGITS]),
      .last_negative(negative_q[2*tap])
    );

    dpd_booth_rows #(.A_WIDTH(14), .DIGITS(DIGITS), .WIDTH(ACC_WIDTH)) u_rows_qi (
      .multiplicand(gain_i),
      .digits(digits_q),
      .rows(rows_q[ACC_WIDTH*DIGITS*(2*tap+1) +: ACC_WIDTH*DIGITS]),
      .last_negative(negative_q[2*tap+1])
    );
  end

  // Add the last negate bits, the rounding half and the sign correction
  for (genvar product = 0; product < PRODUCTS; product++) begin : g_extra
    if (product == 0) begin : g_constant
      assign rows_i[ACC_WIDTH*(PRODUCTS*DIGITS+product) +: ACC_WIDTH] = ACC_CONSTANT | ACC_WIDTH'(negative_i[product]) << 12;
      assign rows_q[ACC_WIDTH*(PRODUCTS*DIGITS+product) +: ACC_WIDTH] = ACC_CONSTANT | ACC_WIDTH'(negative_q[product]) << 12;
    end else begin : g_negate
      assign rows_i[ACC_WIDTH*(PRODUCTS*DIGITS+product) +: ACC_WIDTH] = ACC_WIDTH'(negative_i[product]) << 12;
      assign rows_q[ACC_WIDTH*(PRODUCTS*DIGITS+product) +: ACC_WIDTH] = ACC_WIDTH'(negative_q[product]) << 12;
    end
  end

  dpd_csa_reduce #(.ROWS(ACC_ROWS), .WIDTH(ACC_WIDTH), .OUT_ROWS(MIDDLE_ROWS)) u_reduce_first_i (
    .rows(rows_i),
    .reduced(middle_i)
  );

  dpd_csa_reduce #(.ROWS(ACC_ROWS), .WIDTH(ACC_WIDTH), .OUT_ROWS(MIDDLE_ROWS)) u_reduce_first_q (
    .rows(rows_q),
    .reduced(middle_q)
  );

  always_ff @(posedge clk_act) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    stage6_frame <= stage5_frame;
    stage6_bypass <= stage5_bypass;
    stage6_i <= stage5_i;
    stage6_q <= stage5_q;
    stage6_rows_i <= middle_i;
    stage6_rows_q <= middle_q;
  end

  // Stage 7: the last two 4-2 levels
  logic [2*ACC_WIDTH-1:0] pair_i;
  logic [2*ACC_WIDTH-1:0] pair_q;

  dpd_csa_reduce #(.ROWS(MIDDLE_ROWS), .WIDTH(ACC_WIDTH), .OUT_ROWS(2)) u_reduce_last_i (
    .rows(stage6_rows_i),
    .reduced(pair_i)
  );

  dpd_csa_reduce #(.ROWS(MIDDLE_ROWS), .WIDTH(ACC_WIDTH), .OUT_ROWS(2)) u_reduce_last_q (
    .rows(stage6_rows_q),
    .reduced(pair_q)
  );

  always_ff @(posedge clk_act) begin
    if (rst) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    stage7_frame <= stage6_frame;
    stage7_bypass <= stage6_bypass;
    stage7_i <= stage6_i;
    stage7_q <= stage6_q;
    stage7_pair_i <= pair_i;
    stage7_pair_q <= pair_q;
  end

  // Stage 8: add, round, saturate and select
  function automatic logic [13:0] round_saturate(input logic [ACC_WIDTH-1:0] acc);
    logic fits;
    fits = (acc[ACC_WIDTH-1:25] == '0) || (acc[ACC_WIDTH-1:25] == '1);
    if (fits) begin
      return acc[25:12];
    end else if (acc[ACC_WIDTH-1]) begin
      return 14'h2000;
    end else begin
      return 14'h1fff;
    end
  endfunction

  logic [ACC_WIDTH-1:0] acc_i;
  logic [ACC_WIDTH-1:0] acc_q;
  logic signed [13:0] result_i;
  logic signed [13:0] result_q;

  assign acc_i = stage7_pair_i[ACC_WIDTH-1:0] + stage7_pair_i[2*ACC_WIDTH-1:ACC_WIDTH];
  assign acc_q = stage7_pair_q[ACC_WIDTH-1:0] + stage7_pair_q[2*ACC_WIDTH-1:ACC_WIDTH];

  assign result_i = round_saturate(acc_i);
  assign result_q = round_saturate(acc_q);

  always_ff @(posedge clk_act) begin
    if (rst) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    stage8_frame <= stage7_frame;
    stage8_i <= stage7_bypass ? stage7_i : result_i;
    stage8_q <= stage7_bypass ? stage7_q : result_q;
  end

  // Stage 9: output registers
  always_ff @(posedge clk_act) begin
    if (rst) begin
      tx_out_valid <= 1'b0;
    end else begin
      tx_out_valid <= stage8_valid;
    end
  end

  always_ff @(posedge clk_act) begin
    tx_out_frame <= stage8_frame;
    tx_out_i <= stage8_i;
    tx_out_q <= stage8_q;
  end

  // Check that a write never reaches a bank still to be read
  always @(posedge clk_act) begin
    if (!rst && write3_valid) begin
      assert (write3_bank != active_bank) else $error("table write to the active bank %0d", write3_bank);
      assert (!(stage1_valid && stage1_bank == write3_bank)) else $error("table write to the bank of a sample in stage 1");
      assert (!(stage2_valid && stage2_bank == write3_bank)) else $error("table write to the bank of a sample in stage 2");
      assert (!(stage3_valid && stage3_bank == write3_bank)) else $error("table write to the bank of a sample in stage 3");
      assert (!(stage4_valid && stage4_bank == write3_bank)) else $error("table write to the bank of a sample in stage 4");
      assert (!(stage5_valid && stage5_bank == write3_bank)) else $error("table write to the bank of a sample in stage 5");
    end
  end

endmodule
