// Check of one SRAM wrapper against an array
module sram_check #(
  parameter int WORDS = 64,
  parameter int ADDR_WIDTH = 6,
  parameter int DATA_WIDTH = 28,
  parameter int OPERATIONS = 4000
) (
  output logic done,
  output int errors
);

  logic clk;
  logic enable;
  logic write;
  logic [ADDR_WIDTH-1:0] addr;
  logic [DATA_WIDTH-1:0] write_data;
  logic [DATA_WIDTH-1:0] read_data;
  logic [DATA_WIDTH-1:0] reference [WORDS];
  logic [DATA_WIDTH-1:0] expected;
  logic [WORDS-1:0] written;
  logic known;

  if (WORDS == 64) begin : g_64x28
    dpd_sram_64x28 u_sram (.clk(clk), .enable(enable), .write(write), .addr(addr), .write_data(write_data), .read_data(read_data));
  end else if (WORDS == 256) begin : g_256x64
    dpd_sram_256x64 u_sram (.clk(clk), .enable(enable), .write(write), .addr(addr), .write_data(write_data), .read_data(read_data));
  end else begin : g_128x64
    dpd_sram_128x64 u_sram (.clk(clk), .enable(enable), .write(write), .addr(addr), .write_data(write_data), .read_data(read_data));
  end

  initial begin
    done = 0;
    errors = 0;
    written = '0;
    known = 0;
    clk = 0;
    for (int operation = 0; operation < OPERATIONS; operation++) begin
      enable = ($urandom_range(0, 3) != 0);
      write = (operation < WORDS) || ($urandom_range(0, 2) == 0);
      addr = (operation < WORDS) ? ADDR_WIDTH'(operation) : ADDR_WIDTH'($urandom);
      write_data = DATA_WIDTH'({$urandom, $urandom});
      #5;
      clk = 1;

      // Predict the word that an access shows: the old one, also on a write
      if (enable) begin
        known = written[addr];
        expected = reference[addr];
        if (write) begin
          reference[addr] = write_data;
          written[addr] = 1'b1;
        end
      end
      #4;
      if (known && read_data !== expected) begin
        errors++;
        if (errors <= 5) begin
          $display("%0d words: operation %0d read %h, expected %h", WORDS, operation, read_data, expected);
        end
      end
      #1;
      clk = 0;
    end
    $display("sram %0dx%0d: %0d operations, %0d errors", WORDS, DATA_WIDTH, OPERATIONS, errors);
    done = 1;
  end

endmodule
