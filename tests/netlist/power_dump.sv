// Activity window around the main testbench
`timescale 1ns/1ps

module power_dump;

  dpd_tb bench ();

  // Dump the design under test between two times
  // The window comes from the bench's own FIGURE lines in a first run. Only
  // the nets of the flat netlist are dumped, not the cells' insides. The run
  // ends with the window, since the first run has already judged the bench.
  initial begin
    real from_ns;
    real to_ns;
    string dump_file;
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("dump_file=%s", dump_file) || to_ns <= from_ns) begin
      $error("power: the dump window or file is not given");
      $finish;
    end
    #(from_ns);
    $display("power: dumping from %0.1f ns", $realtime);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power: dump ended at %0.1f ns", $realtime);
    $finish;
  end

endmodule
