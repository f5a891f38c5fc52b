// Testbench probes on the macros and clock gates
`timescale 1ns/1ps

// Per-edge records of the probes
// The probes are bound to the macro models and the clock-gate cell, which keep their names in the RTL, in
// Yosys's netlists and in the flattened netlist of the gate simulation, where the gate cells themselves are
// flattened away. Each probe stamps its clock edge, and the bench reads the records at the next falling edge
// of core_clk.
package dpd_tb_probe_pkg;

  localparam int GATES = 4;
  localparam int GATE_ACT = 0;
  localparam int GATE_CAP = 1;
  localparam int GATE_CORR = 2;
  localparam int GATE_SOLVE = 3;

  string gate_names [GATES] = '{"u_gate_act", "u_gate_cap", "u_gate_corr", "u_gate_solve"};
  int gate_cells [GATES] = '{default: 0};
  int other_gate_cells = 0;
  realtime gate_edge_ns [GATES] = '{default: -1.0};
  bit gate_enable [GATES] = '{default: 1'b0};

  int table_macros = 0;
  realtime table_edge_ns = -1.0;
  int table_clocked = 0;
  int table_reads = 0;
  int table_writes = 0;
  logic [5:0] table_write_addr = '0;

  int capture_macros = 0;
  realtime capture_edge_ns = -1.0;
  int capture_clocked = 0;
  int capture_writes = 0;
  int capture_reads = 0;

  int corr_macros = 0;
  realtime corr_edge_ns = -1.0;
  bit corr_enable = 1'b0;
  bit corr_write = 1'b0;
  logic [6:0] corr_addr = '0;

  // Find a root gate in an instance path
  function automatic bit path_has(string path, string name);
    for (int start = 0; start + name.len() <= path.len(); start++) begin
      if (path.substr(start, start + name.len() - 1) == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int register_gate(string path);
    for (int gate = 0; gate < GATES; gate++) begin
      if (path_has(path, {gate_names[gate], "."})) begin
        gate_cells[gate]++;
        return gate;
      end
    end
    other_gate_cells++;
    return -1;
  endfunction

  function automatic void note_gate(int gate, logic enable);
    if (gate >= 0) begin
      gate_edge_ns[gate] = $realtime;
      gate_enable[gate] = (enable === 1'b1);
    end
  endfunction

  // Count the table macros clocked, read and written at one edge
  function automatic void note_table(logic enable, logic write, logic [5:0] addr);
    if ($realtime != table_edge_ns) begin
      table_edge_ns = $realtime;
      table_clocked = 0;
      table_reads = 0;
      table_writes = 0;
    end
    table_clocked++;
    if (enable !== 1'b0 && write !== 1'b0) begin
      table_writes++;
      table_write_addr = addr;
    end else if (enable !== 1'b0) begin
      table_reads++;
    end
  endfunction

  function automatic void note_capture(logic enable, logic write);
    if ($realtime != capture_edge_ns) begin
      capture_edge_ns = $realtime;
      capture_clocked = 0;
      capture_writes = 0;
      capture_reads = 0;
    end
    capture_clocked++;
    if (enable !== 1'b0 && write !== 1'b0) begin
      capture_writes++;
    end else if (enable !== 1'b0) begin
      capture_reads++;
    end
  endfunction

  function automatic void note_corr(logic enable, logic write, logic [6:0] addr);
    corr_edge_ns = $realtime;
    corr_enable = (enable !== 1'b0);
    corr_write = (write !== 1'b0);
    corr_addr = addr;
  endfunction

endpackage

module dpd_tb_gate_probe (
  input logic CLK,
  input logic ENA
);
  int gate = -1;
  initial gate = dpd_tb_probe_pkg::register_gate($sformatf("%m"));
  always @(posedge CLK) dpd_tb_probe_pkg::note_gate(gate, ENA);
endmodule

module dpd_tb_table_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [5:0] addr_in
);
  initial dpd_tb_probe_pkg::table_macros++;
  always @(posedge clk) dpd_tb_probe_pkg::note_table(ce_in, we_in, addr_in);
endmodule

module dpd_tb_capture_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  initial dpd_tb_probe_pkg::capture_macros++;
  always @(posedge clk) dpd_tb_probe_pkg::note_capture(ce_in, we_in);
endmodule

module dpd_tb_corr_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [6:0] addr_in
);
  initial dpd_tb_probe_pkg::corr_macros++;
  always @(posedge clk) dpd_tb_probe_pkg::note_corr(ce_in, we_in, addr_in);
endmodule

bind ICGx1_ASAP7_75t_R dpd_tb_gate_probe u_dpd_tb_probe (.CLK(CLK), .ENA(ENA));
bind fakeram7_64x28 dpd_tb_table_probe u_dpd_tb_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram_256x64 dpd_tb_capture_probe u_dpd_tb_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 dpd_tb_corr_probe u_dpd_tb_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
