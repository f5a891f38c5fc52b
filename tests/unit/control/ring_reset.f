sim/fakeram7_64x28.sv
sim/fakeram_256x64.sv
sim/fakeram7_128x64.sv
rtl/dpd_pkg.sv
rtl/dpd_full_adder.sv
rtl/dpd_compressor_4to2.sv
rtl/dpd_csa_3to2.sv
rtl/dpd_csa_4to2.sv
rtl/dpd_csa_reduce.sv
rtl/dpd_booth_encoder.sv
rtl/dpd_booth_row.sv
rtl/dpd_booth_rows.sv
rtl/dpd_multiplier.sv
rtl/dpd_sync.sv
rtl/dpd_reset_sync.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sram_64x28.sv
rtl/dpd_sram_256x64.sv
rtl/dpd_sram_128x64.sv
rtl/dpd_fp_add.sv
rtl/dpd_fp_mul.sv
rtl/dpd_fp_recip.sv
rtl/dpd_fp_convert.sv
rtl/dpd_fp_compare.sv
rtl/dpd_actuator.sv
rtl/dpd_capture.sv
rtl/dpd_basis.sv
rtl/dpd_corr_lane.sv
rtl/dpd_corr.sv
rtl/dpd_solver.sv
rtl/dpd_table_builder.sv
rtl/dpd_update_ctrl.sv
rtl/dpd_regs.sv
rtl/dpd_ring_node.sv
rtl/dpd_ring_xing.sv
rtl/dpd.sv
tests/unit/control/tb_ring_reset.sv
