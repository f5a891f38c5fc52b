// DPD shared constants
package dpd_pkg;

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CAPTURE_OFFSET = 8'h03;
  localparam logic [7:0] ADDR_GAP_LIMIT = 8'h04;
  localparam logic [7:0] ADDR_CAPTURE_TIMEOUT = 8'h05;
  localparam logic [7:0] ADDR_ENERGY_FLOOR = 8'h06;
  localparam logic [7:0] ADDR_LOAD_RATIO = 8'h07;
  localparam logic [7:0] ADDR_SATURATED = 8'h08;
  localparam logic [7:0] ADDR_UPDATE_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_COEFFICIENT = 8'h10;
  localparam int COEFFICIENT_WORDS = 18;

  // Reset values
  localparam logic [15:0] GAP_LIMIT_RESET = 16'd16;
  localparam logic [15:0] CAPTURE_TIMEOUT_RESET = 16'd4000;
  localparam logic [31:0] ENERGY_FLOOR_RESET = 32'h3780_0000;
  localparam logic [31:0] LOAD_RATIO_RESET = 32'h3580_0000;

  // Error codes
  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_TX_GAP = 3'd1;
  localparam logic [2:0] ERROR_FB_GAP = 3'd2;
  localparam logic [2:0] ERROR_CAPTURE_TIMEOUT = 3'd3;
  localparam logic [2:0] ERROR_ENERGY_FLOOR = 3'd4;
  localparam logic [2:0] ERROR_PIVOT = 3'd5;

  // Update phases
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_CORRELATION = 3'd2;
  localparam logic [2:0] PHASE_SOLUTION = 3'd3;
  localparam logic [2:0] PHASE_BUILD = 3'd4;

  // Ring response status
  localparam logic [1:0] RING_DONE = 2'd0;
  localparam logic [1:0] RING_IN_RESET = 2'd1;
  localparam logic [1:0] RING_UNMAPPED = 2'd2;

  // Correlation sizes
  localparam int BASIS_TERMS = 9;
  localparam int MATRIX_ENTRIES = 45;
  localparam int CORR_ENTRIES = 54;
  localparam int CAPTURE_SAMPLES = 1024;

endpackage
