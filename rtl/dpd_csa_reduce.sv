// Carry-save reduction of rows
module dpd_csa_reduce #(
  parameter int ROWS = 8,
  parameter int WIDTH = 32,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [OUT_ROWS*WIDTH-1:0] reduced
);

  // Each level brings the row count down to the next power of two, so a
  // level compresses only the rows it must, in the manner of the Dadda
  // reduction in "Design and Simulation of 8 Bit x 8 Bit Approximate Dadda
  // Multiplier", section 4. Only exact 4-2 compressors and full adders are
  // used; constant-zero bits are left for synthesis to remove.
  function automatic int next_height(input int height);
    int target;
    target = 2;
    while (target * 2 < height) begin
      target = target * 2;
    end
    return target;
  endfunction

  function automatic int height_at(input int level);
    int height;
    height = ROWS;
    for (int step = 0; step < level; step++) begin
      if (height > OUT_ROWS) begin
        height = next_height(height);
      end
    end
    return height;
  endfunction

  function automatic int level_count();
    int height;
    int count;
    height = ROWS;
    count = 0;
    while (height > OUT_ROWS) begin
      height = next_height(height);
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();
  localparam int SLOTS = (ROWS > OUT_ROWS) ? ROWS : OUT_ROWS;

  // Split the array per element so that Verilator schedules the levels
  // without a false combinational loop; the logic is unchanged.
  logic [WIDTH-1:0] level_rows [LEVELS+1][SLOTS] /*verilator split_var*/;

  // Load the input rows
  for (genvar row = 0; row < SLOTS; row++) begin : g_input
    if (row < ROWS) begin : g_used
      assign level_rows[0][row] = rows[row*WIDTH +: WIDTH];
    end else begin : g_empty
      assign level_rows[0][row] = '0;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int HEIGHT = height_at(level);
    localparam int TARGET = height_at(level + 1);
    localparam int QUADS = (HEIGHT - TARGET) / 2;
    localparam int TRIPLES = (HEIGHT - TARGET) % 2;
    localparam int USED = 4 * QUADS + 3 * TRIPLES;
    localparam int MADE = 2 * QUADS + 2 * TRIPLES;

    // Compress groups of four rows
    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      dpd_csa_4to2 #(.WIDTH(WIDTH)) u_row (
        .in_a(level_rows[level][4*quad]),
        .in_b(level_rows[level][4*quad+1]),
        .in_c(level_rows[level][4*quad+2]),
        .in_d(level_rows[level][4*quad+3]),
        .sum(level_rows[level+1][2*quad]),
        .carry(level_rows[level+1][2*quad+1])
      );
    end

    // Compress a leftover group of three
    if (TRIPLES == 1) begin : g_triple
      dpd_csa_3to2 #(.WIDTH(WIDTH)) u_row (
        .in_a(level_rows[level][4*QUADS]),
        .in_b(level_rows[level][4*QUADS+1]),
        .in_c(level_rows[level][4*QUADS+2]),
        .sum(level_rows[level+1][2*QUADS]),
        .carry(level_rows[level+1][2*QUADS+1])
      );
    end

    // Pass the remaining rows
    for (genvar row = MADE; row < SLOTS; row++) begin : g_pass
      if (row - MADE + USED < HEIGHT) begin : g_used
        assign level_rows[level+1][row] = level_rows[level][row-MADE+USED];
      end else begin : g_empty
        assign level_rows[level+1][row] = '0;
      end
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_output
    assign reduced[row*WIDTH +: WIDTH] = level_rows[LEVELS][row];
  end

endmodule
