rtl/dpd_full_adder.sv
rtl/dpd_compressor_4to2.sv
rtl/dpd_booth_encoder.sv
rtl/dpd_booth_row.sv
rtl/dpd_booth_rows.sv
rtl/dpd_csa_3to2.sv
rtl/dpd_csa_4to2.sv
rtl/dpd_csa_reduce.sv
rtl/dpd_multiplier.sv
rtl/dpd_fp_add.sv
rtl/dpd_fp_mul.sv
rtl/dpd_fp_compare.sv
rtl/dpd_fp_convert.sv
rtl/dpd_fp_recip.sv
tests/unit/solver/fp_units_tb.sv
