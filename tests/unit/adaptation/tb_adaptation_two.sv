// Capture, basis and correlation testbench, two lanes
`timescale 1ns/1ps

module tb_adaptation_two;

  tb_adaptation #(.LANES(2)) bench ();

endmodule
