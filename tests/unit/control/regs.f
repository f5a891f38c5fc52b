rtl/dpd_pkg.sv
rtl/dpd_clock_gate.sv
rtl/dpd_regs.sv
tests/unit/control/tb_regs.sv
