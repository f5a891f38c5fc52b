rtl/dpd_full_adder.sv
rtl/dpd_compressor_4to2.sv
rtl/dpd_csa_3to2.sv
rtl/dpd_csa_4to2.sv
rtl/dpd_csa_reduce.sv
rtl/dpd_booth_encoder.sv
rtl/dpd_booth_row.sv
rtl/dpd_booth_rows.sv
rtl/dpd_multiplier.sv
rtl/dpd_basis.sv
tests/unit/adaptation/tb_basis.sv
