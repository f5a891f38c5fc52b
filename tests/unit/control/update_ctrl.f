rtl/dpd_pkg.sv
rtl/dpd_clock_gate.sv
rtl/dpd_update_ctrl.sv
tests/unit/control/tb_update_ctrl.sv
