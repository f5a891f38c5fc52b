rtl/dpd_pkg.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_regs.sv
rtl/dpd_ring_node.sv
rtl/dpd_ring_xing.sv
tests/unit/control/tb_ring.sv
