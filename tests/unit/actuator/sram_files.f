sim/fakeram7_64x28.sv
sim/fakeram_256x64.sv
sim/fakeram7_128x64.sv
rtl/dpd_sram_64x28.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_sram_128x64.sv
tests/unit/actuator/sram_check.sv
tests/unit/actuator/sram_tb.sv
