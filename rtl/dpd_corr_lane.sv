// Correlation lane
module dpd_corr_lane #(
  parameter bit HOLD = 1'b1
) (
  input  logic              clk_corr,
  input  logic              rst,
  input  logic              clear,
  input  logic [5:0]        entry,
  input  logic              basis_valid,
  input  logic              basis_row,
  input  logic              basis_last,
  input  logic [9*18-1:0]   basis_i,
  input  logic [9*18-1:0]   basis_q,
  input  logic [17:0]       target_i,
  input  logic [17:0]       target_q,
  output logic              result_valid,
  output logic [47:0]       result_real,
  output logic [47:0]       result_imag
);

  localparam int TERMS = 9;
  localparam int MATRIX_ENTRIES = 45;

  // Map an entry to its operands, select 9 being the target
  function automatic logic [7:0] entry_selects(input logic [5:0] value);
    logic [7:0] selects;
    int index;
    selects = '0;
    index = 0;
    for (int i = 0; i < TERMS; i++) begin
      for (int j = i; j < TERMS; j++) begin
        if (value == 6'(index)) begin
          selects = {4'(i), 4'(j)};
        end
        index++;
      end
    end
    for (int i = 0; i < TERMS; i++) begin
      if (value == 6'(MATRIX_ENTRIES + i)) begin
        selects = {4'(i), 4'(TERMS)};
      end
    end
    return selects;
  endfunction

  // Decode the pass's entry
  logic [3:0] select_a;
  logic [3:0] select_b;

  always_ff @(posedge clk_corr) begin
    {select_a, select_b} <= entry_selects(entry);
  end

  // Pick a term or the target
  // Selects 10 to 15 never occur, so they alias 8 and 9.
  function automatic logic [35:0] pick(input logic [3:0] select, input logic [9*18-1:0] terms_i,
                                       input logic [9*18-1:0] terms_q, input logic [17:0] other_i,
                                       input logic [17:0] other_q);
    if (select[3]) begin
      return select[0] ? {other_q, other_i} : {terms_q[8*18 +: 18], terms_i[8*18 +: 18]};
    end
    return {terms_q[18*select[2:0] +: 18], terms_i[18*select[2:0] +: 18]};
  endfunction

  // Select the operands and form the factors of three products
  // conj(a) b is found as k1 = b_i (a_i - a_q), k2 = a_i (b_q - b_i) and k3 = a_q (b_i + b_q),
  // with re = k1 + k3 and im = k1 + k2. The selects change during n = 0 of a pass, which is
  // not a row, so no row sees a stale one.
  logic [35:0] operand_a;
  logic [35:0] operand_b;
  logic [17:0] factor_b_i;
  logic [17:0] factor_a_i;
  logic [17:0] factor_a_q;
  logic [18:0] a_difference;
  logic [18:0] b_difference;
  logic [18:0] b_sum;
  logic        operand_row;
  logic        operand_last;

  assign operand_a = pick(select_a, basis_i, basis_q, target_i, target_q);
  assign operand_b = pick(select_b, basis_i, basis_q, target_i, target_q);

  always_ff @(posedge clk_corr) begin
    factor_b_i <= operand_b[17:0];
    factor_a_i <= operand_a[17:0];
    factor_a_q <= operand_a[35:18];
    a_difference <= {operand_a[17], operand_a[17:0]} - {operand_a[35], operand_a[35:18]};
    b_difference <= {operand_b[35], operand_b[35:18]} - {operand_b[17], operand_b[17:0]};
    b_sum <= {operand_b[17], operand_b[17:0]} + {operand_b[35], operand_b[35:18]};
  end

  // Form the three products, each below 2^35 in size
  localparam int PRODUCTS = 3;
  localparam int PRODUCT_WIDTH = 37;

  logic [PRODUCT_WIDTH-1:0] product_sum [PRODUCTS];
  logic [PRODUCT_WIDTH-1:0] product_carry [PRODUCTS];
  logic [PRODUCT_WIDTH-1:0] product_sum_q [PRODUCTS];
  logic [PRODUCT_WIDTH-1:0] product_carry_q [PRODUCTS];
  logic                     product_row;
  logic                     product_last;

  dpd_multiplier #(.A_WIDTH(18), .B_WIDTH(19)) u_product_1 (
    .a             (factor_b_i),
    .b             (a_difference),
    .product_sum   (product_sum[0]),
    .product_carry (product_carry[0])
  );

  dpd_multiplier #(.A_WIDTH(18), .B_WIDTH(19)) u_product_2 (
    .a             (factor_a_i),
    .b             (b_difference),
    .product_sum   (product_sum[1]),
    .product_carry (product_carry[1])
  );

  dpd_multiplier #(.A_WIDTH(18), .B_WIDTH(19)) u_product_3 (
    .a             (factor_a_q),
    .b             (b_sum),
    .product_sum   (product_sum[2]),
    .product_carry (product_carry[2])
  );

  always_ff @(posedge clk_corr) begin
    for (int product = 0; product < PRODUCTS; product++) begin
      product_sum_q[product] <= product_sum[product];
      product_carry_q[product] <= product_carry[product];
    end
  end

  // Reduce re = k1 + k3 and im = k1 + k2
  logic [PRODUCT_WIDTH-1:0] real_sum;
  logic [PRODUCT_WIDTH-1:0] real_carry;
  logic [PRODUCT_WIDTH-1:0] imag_sum;
  logic [PRODUCT_WIDTH-1:0] imag_carry;
  logic [PRODUCT_WIDTH-1:0] real_value;
  logic [PRODUCT_WIDTH-1:0] imag_value;
  logic                     value_row;
  logic                     value_last;

  dpd_csa_4to2 #(.WIDTH(PRODUCT_WIDTH)) u_real_reduce (
    .in_a  (product_sum_q[0]),
    .in_b  (product_carry_q[0]),
    .in_c  (product_sum_q[2]),
    .in_d  (product_carry_q[2]),
    .sum   (real_sum),
    .carry (real_carry)
  );

  dpd_csa_4to2 #(.WIDTH(PRODUCT_WIDTH)) u_imag_reduce (
    .in_a  (product_sum_q[0]),
    .in_b  (product_carry_q[0]),
    .in_c  (product_sum_q[1]),
    .in_d  (product_carry_q[1]),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // Resolve the sums
  always_ff @(posedge clk_corr) begin
    real_value <= real_sum + real_carry;
    imag_value <= imag_sum + imag_carry;
  end

  // Accumulate in split halves
  // The upper half takes the lower half's carry a cycle later.
  logic [23:0] real_low;
  logic        real_low_carry;
  logic [23:0] real_high;
  logic [23:0] imag_low;
  logic        imag_low_carry;
  logic [23:0] imag_high;
  logic [24:0] real_low_next;
  logic [24:0] imag_low_next;
  logic [23:0] real_high_next;
  logic [23:0] imag_high_next;
  logic        flush;
  logic        finished;
  logic        restart_pending;
  logic        restart;

  // Restart on the next pass's first row
  // This keeps the finished entry readable for two cycles, so lane 0 needs no copy.
  assign restart = clear | restart_pending;

  always_comb begin
    real_low_next = {1'b0, restart ? 24'd0 : real_low};
    real_high_next = restart ? 24'd0 : real_high + 24'(real_low_carry);
    imag_low_next = {1'b0, restart ? 24'd0 : imag_low};
    imag_high_next = restart ? 24'd0 : imag_high + 24'(imag_low_carry);
    if (value_row) begin
      real_low_next = real_low_next + {1'b0, real_value[23:0]};
      real_high_next = real_high_next + {{11{real_value[36]}}, real_value[36:24]};
      imag_low_next = imag_low_next + {1'b0, imag_value[23:0]};
      imag_high_next = imag_high_next + {{11{imag_value[36]}}, imag_value[36:24]};
    end
  end

  always_ff @(posedge clk_corr) begin
    real_low <= real_low_next[23:0];
    real_low_carry <= real_low_next[24];
    real_high <= real_high_next;
    imag_low <= imag_low_next[23:0];
    imag_low_carry <= imag_low_next[24];
    imag_high <= imag_high_next;
  end

  // Offer the finished entry
  assign result_valid = finished;

  if (HOLD) begin : g_hold
    always_ff @(posedge clk_corr) begin
      if (finished) begin
        result_real <= {real_high, real_low};
        result_imag <= {imag_high, imag_low};
      end
    end
  end else begin : g_live
    assign result_real = {real_high, real_low};
    assign result_imag = {imag_high, imag_low};
  end

  // Delay the row and last flags
  // Two cycles after the last row the last carry has been taken in.
  always_ff @(posedge clk_corr) begin
    if (rst) begin
      operand_row <= 1'b0;
      operand_last <= 1'b0;
      product_row <= 1'b0;
      product_last <= 1'b0;
      value_row <= 1'b0;
      value_last <= 1'b0;
      flush <= 1'b0;
      finished <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      operand_row <= basis_valid & basis_row;
      operand_last <= basis_valid & basis_last;
      product_row <= operand_row;
      product_last <= operand_last;
      value_row <= product_row;
      value_last <= product_last;
      flush <= value_last;
      finished <= flush;
      restart_pending <= finished;
    end
  end

endmodule
