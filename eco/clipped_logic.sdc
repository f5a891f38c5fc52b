# Netlist patch of release 1.1, for its synthesis

# Clocks
# clk_act is the gated core clock, so both ports carry one clock.
create_clock -name core_clk -period 909 [get_ports {clk clk_act}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Register outputs of the released layout
# Their clock-to-QN at SS and the skew between the leaves come to about 150 ps.
set register_inputs [get_ports {stage7_pair_i_n[*] stage7_pair_q_n[*] stage7_bypass_n tx_out_valid_n access_valid_n access_write_n access_addr_n[*] rst_n}]
set_input_delay 150 -clock core_clk $register_inputs

# Read mux of the released layout
# Its outputs settle about 650 ps after the clock in the released layout.
set_input_delay 680 -clock core_clk [get_ports {read_data_next[*] unmapped_next}]

# Data pins of the released registers
set_output_delay 60 -clock core_clk [all_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]
