// Clock-gate probes of the corner bench
`timescale 1ns/1ps

// Edge stamps of every clock-gate gate
// A probe is bound to the gate gate, which keeps its name in the RTL and in Yosys's netlists. It stamps the
// rising edges at the gate's clock and gated clock pins, and the bench compares them with core_clk.
package dpd_corner_probe_pkg;

  localparam int CELLS = 16;

  int gate_cells = 0;
  realtime clock_rise_ns [CELLS] = '{default: -1.0};
  realtime gated_rise_ns [CELLS] = '{default: -1.0};

  function automatic int register_gate();
    gate_cells++;
    return (gate_cells <= CELLS) ? gate_cells - 1 : -1;
  endfunction

endpackage

module dpd_corner_gate_probe (
  input logic CLK,
  input logic GCLK
);
  int gate = -1;
  initial gate = dpd_corner_probe_pkg::register_gate();
  always @(posedge CLK) if (gate >= 0) dpd_corner_probe_pkg::clock_rise_ns[gate] = $realtime;
  always @(posedge GCLK) if (gate >= 0) dpd_corner_probe_pkg::gated_rise_ns[gate] = $realtime;
endmodule

bind ICGx1_ASAP7_75t_R dpd_corner_gate_probe u_dpd_corner_probe (.CLK(CLK), .GCLK(GCLK));
