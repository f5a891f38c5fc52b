// Clip flag and CLIPPED count, release 1.1 patch

module dpd_clipped_logic (
  input  logic        clk_act,
  input  logic        clk,
  input  logic        rst_n,

  // Registers of the released layout drive only QN, so their values come in inverted
  input  logic [59:0] stage7_pair_i_n,
  input  logic [59:0] stage7_pair_q_n,
  input  logic        stage7_bypass_n,
  input  logic        tx_out_valid_n,

  input  logic        access_valid_n,
  input  logic        access_write_n,
  input  logic [7:0]  access_addr_n,
  input  logic [15:0] read_data_next,
  input  logic        unmapped_next,

  output logic [15:0] read_data_clipped,
  output logic        unmapped_clipped
);

  localparam logic [7:0] ADDR_CLIPPED = 8'h0A;

  // Carry into bit 25 of a 30-bit sum, by a parallel prefix
  // The loop runs from the top bit down, so each level reads the level before.
  function automatic logic carry_into_top(input logic [24:0] a, input logic [24:0] b);
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 25; span = span * 2) begin
      for (int position = 24; position >= span; position--) begin
        generate_bits[position] = generate_bits[position]
                                  | (propagate_bits[position] & generate_bits[position - span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
      end
    end
    return generate_bits[24];
  endfunction

  // Bits 29:25 of the sum are neither all 0 nor all 1
  // Both carries are tried on the five top bits, and the late carry selects.
  function automatic logic clipped(input logic [29:0] low, input logic [29:0] high);
    logic [4:0] top_without;
    logic [4:0] top_with;
    logic       clip_without;
    logic       clip_with;
    top_without = low[29:25] + high[29:25];
    top_with = low[29:25] + high[29:25] + 5'd1;
    clip_without = !((top_without == 5'd0) || (top_without == 5'h1f));
    clip_with = !((top_with == 5'd0) || (top_with == 5'h1f));
    return carry_into_top(low[24:0], high[24:0]) ? clip_with : clip_without;
  endfunction

  logic [59:0] stage7_pair_i;
  logic [59:0] stage7_pair_q;
  logic        clip_i;
  logic        clip_q;

  assign stage7_pair_i = ~stage7_pair_i_n;
  assign stage7_pair_q = ~stage7_pair_q_n;
  assign clip_i = clipped(stage7_pair_i[29:0], stage7_pair_i[59:30]);
  assign clip_q = clipped(stage7_pair_q[29:0], stage7_pair_q[59:30]);

  // Stage 8 and stage 9 clip flags, beside the sample
  logic stage8_clip;
  logic tx_out_clip;

  always_ff @(posedge clk_act) begin
    stage8_clip <= stage7_bypass_n && (clip_i || clip_q);
  end

  always_ff @(posedge clk_act) begin
    tx_out_clip <= stage8_clip;
  end

  // Count clipped output samples, cleared by a read of CLIPPED
  logic [7:0]  access_addr;
  logic        clip_sample;
  logic        clipped_read;
  logic [15:0] clipped_count;

  assign access_addr = ~access_addr_n;
  assign clip_sample = !tx_out_valid_n && tx_out_clip;
  assign clipped_read = !access_valid_n && access_write_n && access_addr == ADDR_CLIPPED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clipped_count <= 16'd0;
    end else if (clipped_read) begin
      clipped_count <= {15'd0, clip_sample};
    end else if (clip_sample && clipped_count != 16'hffff) begin
      clipped_count <= clipped_count + 16'd1;
    end
  end

  // Read data and the address map with CLIPPED
  // The 1.0 read mux gives 0 at this address, so an OR adds the count.
  assign read_data_clipped = read_data_next | ({16{clipped_read}} & clipped_count);
  assign unmapped_clipped = unmapped_next && access_addr != ADDR_CLIPPED;

endmodule
