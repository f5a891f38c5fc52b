# Netlist patch of release 1.3, for its synthesis

# Clock
# The patch holds no register. A virtual clock times its inputs and output.
create_clock -name core_clk -period 909
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Taps of the released layout
# The count's QN and the inverters after it settle about 150 ps after the
# clock, the decode terms about 300 ps and the read data about 650 ps.
set_input_delay 150 -clock core_clk [get_ports clipped_count_tap[*]]
set_input_delay 300 -clock core_clk [get_ports status_decode_terms[*]]
set_input_delay 650 -clock core_clk [get_ports read_data_next]

# Data pin of the read register
set_output_delay 60 -clock core_clk [all_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
