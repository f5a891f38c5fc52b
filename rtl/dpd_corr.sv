// Correlation engine
module dpd_corr #(
  parameter int CORR_LANES = 1
) (
  input  logic              clk_corr,
  input  logic              rst,
  input  logic              corr_start,
  input  logic              basis_valid,
  input  logic              basis_row,
  input  logic              basis_last,
  input  logic [9*18-1:0]   basis_i,
  input  logic [9*18-1:0]   basis_q,
  input  logic [17:0]       target_i,
  input  logic [17:0]       target_q,
  output logic              corr_mem_write,
  output logic [6:0]        corr_mem_addr,
  output logic [63:0]       corr_mem_data,
  output logic              corr_done
);

  localparam int ENTRIES = 54;
  localparam int PASSES = (ENTRIES + CORR_LANES - 1) / CORR_LANES;
  localparam int WORDS = 2 * CORR_LANES;
  localparam int WORD_BITS = $clog2(WORDS);

  // Check the lane count
  // With one or two lanes every pass fills all its lanes, so no entry above 53 comes up.
  initial begin
    assert (CORR_LANES == 1 || CORR_LANES == 2)
      else $error("CORR_LANES must be 1 or 2");
  end

  // Count passes at the lanes
  logic [5:0] pass;

  always_ff @(posedge clk_corr) begin
    if (rst || corr_start) begin
      pass <= '0;
    end else if (basis_valid && basis_last) begin
      pass <= pass + 6'd1;
    end
  end

  // Register the clear, which reaches every accumulator
  logic clear;

  always_ff @(posedge clk_corr) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= corr_start;
    end
  end

  // Instantiate the lanes
  logic [CORR_LANES-1:0] result_valid;
  logic [47:0]           result_real [CORR_LANES];
  logic [47:0]           result_imag [CORR_LANES];

  for (genvar lane = 0; lane < CORR_LANES; lane++) begin : g_lane
    // Lane 0 is written first, straight from its accumulators
    dpd_corr_lane #(.HOLD(lane != 0)) u_lane (
      .clk_corr     (clk_corr),
      .rst          (rst),
      .clear        (clear),
      .entry        (6'(pass * CORR_LANES + lane)),
      .basis_valid  (basis_valid),
      .basis_row    (basis_row),
      .basis_last   (basis_last),
      .basis_i      (basis_i),
      .basis_q      (basis_q),
      .target_i     (target_i),
      .target_q     (target_q),
      .result_valid (result_valid[lane]),
      .result_real  (result_real[lane]),
      .result_imag  (result_imag[lane])
    );
  end

  // Write one word a cycle
  logic                 writing;
  logic                 write_now;
  logic [WORD_BITS-1:0] word;
  logic [5:0]           write_pass;
  logic [5:0]           write_entry;
  logic                 finish;
  logic [47:0]          write_value;

  assign write_now = result_valid[0] | writing;
  assign write_entry = 6'(write_pass * CORR_LANES + int'(word) / 2);

  always_ff @(posedge clk_corr) begin
    if (rst || corr_start) begin
      writing <= 1'b0;
      word <= '0;
      write_pass <= '0;
      corr_mem_write <= 1'b0;
      finish <= 1'b0;
      corr_done <= 1'b0;
    end else begin
      corr_mem_write <= write_now;
      finish <= 1'b0;
      corr_done <= finish;
      if (write_now) begin
        word <= word + 1'b1;
        writing <= 1'b1;
        if (int'(word) == WORDS - 1) begin
          writing <= 1'b0;
          write_pass <= write_pass + 6'd1;
          finish <= (int'(write_pass) == PASSES - 1);
        end
      end
    end
  end

  always_comb begin
    write_value = '0;
    for (int lane = 0; lane < CORR_LANES; lane++) begin
      if (int'(word) / 2 == lane) begin
        write_value = word[0] ? result_imag[lane] : result_real[lane];
      end
    end
  end

  // Register the write port
  logic [47:0] write_data;

  always_ff @(posedge clk_corr) begin
    if (write_now) begin
      corr_mem_addr <= {write_entry, word[0]};
      write_data <= write_value;
    end
  end

  assign corr_mem_data = {{16{write_data[47]}}, write_data};

endmodule
