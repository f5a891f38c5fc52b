// Basis term generator
module dpd_basis (
  input  logic              clk_corr,
  input  logic              rst,
  input  logic              stream_valid,
  input  logic              stream_last,
  input  logic [13:0]       stream_x_i,
  input  logic [13:0]       stream_x_q,
  input  logic [11:0]       stream_y_i,
  input  logic [11:0]       stream_y_q,
  output logic              basis_valid,
  output logic              basis_row,
  output logic              basis_last,
  output logic [9*18-1:0]   basis_i,
  output logic [9*18-1:0]   basis_q,
  output logic [17:0]       target_i,
  output logic [17:0]       target_q
);

  localparam int STAGES = 5;

  // Delay flags and samples
  logic [STAGES-1:0] valid_pipe;
  logic [STAGES-1:0] last_pipe;
  logic [11:0]       y_i_pipe [STAGES];
  logic [11:0]       y_q_pipe [STAGES];
  logic [13:0]       x_i_pipe [STAGES];
  logic [13:0]       x_q_pipe [STAGES];

  always_ff @(posedge clk_corr) begin
    if (rst) begin
      valid_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], stream_valid};
      last_pipe <= {last_pipe[STAGES-2:0], stream_last & stream_valid};
    end
  end

  always_ff @(posedge clk_corr) begin
    y_i_pipe[0] <= stream_y_i;
    y_q_pipe[0] <= stream_y_q;
    x_i_pipe[0] <= stream_x_i;
    x_q_pipe[0] <= stream_x_q;
    for (int stage = 1; stage < STAGES; stage++) begin
      y_i_pipe[stage] <= y_i_pipe[stage-1];
      y_q_pipe[stage] <= y_q_pipe[stage-1];
      x_i_pipe[stage] <= x_i_pipe[stage-1];
      x_q_pipe[stage] <= x_q_pipe[stage-1];
    end
  end

  // Square y (stage 1)
  logic [23:0] square_i_sum;
  logic [23:0] square_i_carry;
  logic [23:0] square_q_sum;
  logic [23:0] square_q_carry;
  logic [23:0] square_i_sum_q;
  logic [23:0] square_i_carry_q;
  logic [23:0] square_q_sum_q;
  logic [23:0] square_q_carry_q;

  dpd_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_square_i (
    .a             (stream_y_i),
    .b             (stream_y_i),
    .product_sum   (square_i_sum),
    .product_carry (square_i_carry)
  );

  dpd_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_square_q (
    .a             (stream_y_q),
    .b             (stream_y_q),
    .product_sum   (square_q_sum),
    .product_carry (square_q_carry)
  );

  always_ff @(posedge clk_corr) begin
    square_i_sum_q <= square_i_sum;
    square_i_carry_q <= square_i_carry;
    square_q_sum_q <= square_q_sum;
    square_q_carry_q <= square_q_carry;
  end

  // Add the squares (stage 2)
  logic [23:0] mag2_sum;
  logic [23:0] mag2_carry;
  logic [23:0] mag2_pipe [2:4];

  dpd_csa_4to2 #(.WIDTH(24)) u_mag2_reduce (
    .in_a  (square_i_sum_q),
    .in_b  (square_i_carry_q),
    .in_c  (square_q_sum_q),
    .in_d  (square_q_carry_q),
    .sum   (mag2_sum),
    .carry (mag2_carry)
  );

  always_ff @(posedge clk_corr) begin
    mag2_pipe[2] <= mag2_sum + mag2_carry;
    mag2_pipe[3] <= mag2_pipe[2];
    mag2_pipe[4] <= mag2_pipe[3];
  end

  // Square |y|^2 (stage 3)
  logic [49:0] fourth_sum;
  logic [49:0] fourth_carry;
  logic [46:0] fourth_sum_q;
  logic [46:0] fourth_carry_q;

  dpd_multiplier #(.A_WIDTH(25), .B_WIDTH(25)) u_fourth (
    .a             ({1'b0, mag2_pipe[2]}),
    .b             ({1'b0, mag2_pipe[2]}),
    .product_sum   (fourth_sum),
    .product_carry (fourth_carry)
  );

  always_ff @(posedge clk_corr) begin
    fourth_sum_q <= fourth_sum[46:0];
    fourth_carry_q <= fourth_carry[46:0];
  end

  // Round |y|^4 (stage 4)
  logic [46:0] fourth_rounded;
  logic [24:0] mag4_q;

  assign fourth_rounded = fourth_sum_q + fourth_carry_q + 47'(1 << 21);

  always_ff @(posedge clk_corr) begin
    mag4_q <= fourth_rounded[46:22];
  end

  // Multiply y by |y|^2 and |y|^4 (stage 5)
  // Each product fits 36 bits, so the upper bits of the pairs are dropped.
  localparam int PRODUCTS = 4;

  logic [36:0]       order3_i_sum;
  logic [36:0]       order3_i_carry;
  logic [36:0]       order3_q_sum;
  logic [36:0]       order3_q_carry;
  logic [37:0]       order5_i_sum;
  logic [37:0]       order5_i_carry;
  logic [37:0]       order5_q_sum;
  logic [37:0]       order5_q_carry;
  logic [35:0]       product_sum_q [PRODUCTS];
  logic [35:0]       product_carry_q [PRODUCTS];

  dpd_multiplier #(.A_WIDTH(25), .B_WIDTH(12)) u_order3_i (
    .a             ({1'b0, mag2_pipe[4]}),
    .b             (y_i_pipe[3]),
    .product_sum   (order3_i_sum),
    .product_carry (order3_i_carry)
  );

  dpd_multiplier #(.A_WIDTH(25), .B_WIDTH(12)) u_order3_q (
    .a             ({1'b0, mag2_pipe[4]}),
    .b             (y_q_pipe[3]),
    .product_sum   (order3_q_sum),
    .product_carry (order3_q_carry)
  );

  dpd_multiplier #(.A_WIDTH(26), .B_WIDTH(12)) u_order5_i (
    .a             ({1'b0, mag4_q}),
    .b             (y_i_pipe[3]),
    .product_sum   (order5_i_sum),
    .product_carry (order5_i_carry)
  );

  dpd_multiplier #(.A_WIDTH(26), .B_WIDTH(12)) u_order5_q (
    .a             ({1'b0, mag4_q}),
    .b             (y_q_pipe[3]),
    .product_sum   (order5_q_sum),
    .product_carry (order5_q_carry)
  );

  always_ff @(posedge clk_corr) begin
    product_sum_q[0] <= order3_i_sum[35:0];
    product_carry_q[0] <= order3_i_carry[35:0];
    product_sum_q[1] <= order3_q_sum[35:0];
    product_carry_q[1] <= order3_q_carry[35:0];
    product_sum_q[2] <= order5_i_sum[35:0];
    product_carry_q[2] <= order5_i_carry[35:0];
    product_sum_q[3] <= order5_q_sum[35:0];
    product_carry_q[3] <= order5_q_carry[35:0];
  end

  // Round and saturate (stage 6)
  logic [35:0] product_rounded [PRODUCTS];
  logic [17:0] product_term [PRODUCTS];

  always_comb begin
    for (int product = 0; product < PRODUCTS; product++) begin
      product_rounded[product] = product_sum_q[product] + product_carry_q[product] + 36'(1 << 16);
      if (product_rounded[product][35] != product_rounded[product][34]) begin
        product_term[product] = product_rounded[product][35] ? 18'h20000 : 18'h1ffff;
      end else begin
        product_term[product] = product_rounded[product][34:17];
      end
    end
  end

  // Shift the tap delay line
  // Samples before n = 0 of a pass are zero, so the first sample clears taps 1 and 2.
  logic [17:0] term_i [3][3];
  logic [17:0] term_q [3][3];
  logic        next_first;
  logic        next_second;

  always_ff @(posedge clk_corr) begin
    term_i[0][0] <= {y_i_pipe[STAGES-1][11], y_i_pipe[STAGES-1], 5'b00000};
    term_q[0][0] <= {y_q_pipe[STAGES-1][11], y_q_pipe[STAGES-1], 5'b00000};
    term_i[0][1] <= product_term[0];
    term_q[0][1] <= product_term[1];
    term_i[0][2] <= product_term[2];
    term_q[0][2] <= product_term[3];
    for (int order = 0; order < 3; order++) begin
      term_i[1][order] <= next_first ? '0 : term_i[0][order];
      term_q[1][order] <= next_first ? '0 : term_q[0][order];
      term_i[2][order] <= next_first ? '0 : term_i[1][order];
      term_q[2][order] <= next_first ? '0 : term_q[1][order];
    end
    target_i <= {x_i_pipe[STAGES-1][13], x_i_pipe[STAGES-1], 3'b000};
    target_q <= {x_q_pipe[STAGES-1][13], x_q_pipe[STAGES-1], 3'b000};
  end

  // Track n = 0 and n = 1
  always_ff @(posedge clk_corr) begin
    if (rst) begin
      next_first <= 1'b1;
      next_second <= 1'b0;
      basis_valid <= 1'b0;
      basis_row <= 1'b0;
      basis_last <= 1'b0;
    end else begin
      basis_valid <= valid_pipe[STAGES-1];
      basis_last <= last_pipe[STAGES-1];
      basis_row <= valid_pipe[STAGES-1] & ~next_first & ~next_second;
      if (valid_pipe[STAGES-1]) begin
        next_first <= last_pipe[STAGES-1];
        next_second <= next_first;
      end
    end
  end

  // Pack term 3m + (k-1)/2
  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      for (int order = 0; order < 3; order++) begin
        basis_i[18*(3*tap+order) +: 18] = term_i[tap][order];
        basis_q[18*(3*tap+order) +: 18] = term_q[tap][order];
      end
    end
  end

endmodule
