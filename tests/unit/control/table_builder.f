rtl/dpd_full_adder.sv
rtl/dpd_compressor_4to2.sv
rtl/dpd_csa_3to2.sv
rtl/dpd_csa_4to2.sv
rtl/dpd_csa_reduce.sv
rtl/dpd_booth_row.sv
rtl/dpd_booth_rows.sv
rtl/dpd_table_builder.sv
tests/unit/control/tb_table_builder.sv
