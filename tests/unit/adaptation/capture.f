rtl/dpd_pkg.sv
sim/fakeram_256x64.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_capture.sv
tests/unit/adaptation/tb_capture.sv
