// Register file
module dpd_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic             access_unmapped,
  input  logic             busy,
  input  logic [2:0]       phase,
  input  logic [2:0]       error,
  input  logic             swap_armed,
  input  logic             active_bank,
  input  logic [7:0]       saturated_count,
  input  logic [16:0]      update_cycles,
  input  logic             coefficients_locked,
  input  logic             coefficient_write,
  input  logic [4:0]       coefficient_index,
  input  logic [31:0]      coefficient_data,
  output logic             bypass,
  output logic [7:0]       capture_offset,
  output logic [15:0]      gap_limit,
  output logic [15:0]      capture_timeout,
  output logic [31:0]      energy_floor,
  output logic [31:0]      load_ratio,
  output logic [18*32-1:0] coefficients,
  output logic             update_command,
  output logic             build_command,
  output logic             swap_command
);

  import dpd_pkg::*;

  // Decode the address
  logic       host_write;
  logic       coefficient_address;
  logic [7:0] coefficient_offset;
  logic       mapped;

  assign host_write = access_valid && access_write;
  assign coefficient_offset = access_addr - ADDR_COEFFICIENT;
  assign coefficient_address = access_addr >= ADDR_COEFFICIENT
                               && access_addr < ADDR_COEFFICIENT + 8'(COEFFICIENT_WORDS);
  assign mapped = access_addr <= ADDR_UPDATE_CYCLES || coefficient_address;

  // Gate the stored registers
  // They change only on a write or in reset, so their clock runs only then,
  // which keeps them quiet while the block is idle.
  logic store_enable;
  logic store_clk;

  assign store_enable = rst || host_write || coefficient_write;

  dpd_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Configuration registers
  always_ff @(posedge store_clk) begin
    if (rst) begin
      bypass <= 1'b1;
      capture_offset <= 8'd0;
      gap_limit <= GAP_LIMIT_RESET;
      capture_timeout <= CAPTURE_TIMEOUT_RESET;
      energy_floor <= ENERGY_FLOOR_RESET;
      load_ratio <= LOAD_RATIO_RESET;
    end else if (host_write) begin
      case (access_addr)
        ADDR_CONTROL: bypass <= access_wdata[0];
        ADDR_CAPTURE_OFFSET: capture_offset <= access_wdata[7:0];
        ADDR_GAP_LIMIT: gap_limit <= access_wdata[15:0];
        ADDR_CAPTURE_TIMEOUT: capture_timeout <= access_wdata[15:0];
        ADDR_ENERGY_FLOOR: energy_floor <= access_wdata;
        ADDR_LOAD_RATIO: load_ratio <= access_wdata;
        default: ;
      endcase
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      update_command <= 1'b0;
      build_command <= 1'b0;
      swap_command <= 1'b0;
    end else begin
      update_command <= host_write && access_addr == ADDR_COMMAND && access_wdata[0];
      build_command <= host_write && access_addr == ADDR_COMMAND && access_wdata[1];
      swap_command <= host_write && access_addr == ADDR_COMMAND && access_wdata[2];
    end
  end

  // Coefficients: the solver's port, or the host while unlocked
  for (genvar index = 0; index < COEFFICIENT_WORDS; index++) begin : g_coefficient
    logic solver_hit;
    logic host_hit;

    assign solver_hit = coefficient_write && coefficient_index == 5'(index);
    assign host_hit = host_write && !coefficients_locked && access_addr == ADDR_COEFFICIENT + 8'(index);

    always_ff @(posedge store_clk) begin
      if (rst) begin
        coefficients[index*32 +: 32] <= 32'd0;
      end else if (solver_hit) begin
        coefficients[index*32 +: 32] <= coefficient_data;
      end else if (host_hit) begin
        coefficients[index*32 +: 32] <= access_wdata;
      end
    end
  end

  // Assemble the read data
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {21'd0, error, 1'b0, phase, 1'b0, active_bank, swap_armed, busy};

  always_comb begin
    read_word = 32'd0;
    if (coefficient_address) begin
      for (int index = 0; index < COEFFICIENT_WORDS; index++) begin
        if (coefficient_offset[4:0] == 5'(index)) begin
          read_word = coefficients[index*32 +: 32];
        end
      end
    end else begin
      case (access_addr)
        ADDR_CONTROL: read_word = {31'd0, bypass};
        ADDR_STATUS: read_word = status_word;
        ADDR_CAPTURE_OFFSET: read_word = {24'd0, capture_offset};
        ADDR_GAP_LIMIT: read_word = {16'd0, gap_limit};
        ADDR_CAPTURE_TIMEOUT: read_word = {16'd0, capture_timeout};
        ADDR_ENERGY_FLOOR: read_word = energy_floor;
        ADDR_LOAD_RATIO: read_word = load_ratio;
        ADDR_SATURATED: read_word = {24'd0, saturated_count};
        ADDR_UPDATE_CYCLES: read_word = {15'd0, update_cycles};
        default: read_word = 32'd0;
      endcase
    end
  end

  // Answer one cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= access_write ? 32'd0 : read_word;
      access_unmapped <= !mapped;
    end
  end

endmodule
