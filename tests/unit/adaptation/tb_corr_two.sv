// Correlation engine testbench, two lanes
`timescale 1ns/1ps

module tb_corr_two;

  tb_corr #(.LANES(2)) bench ();

endmodule
