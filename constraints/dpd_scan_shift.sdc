# dpd scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the pins reset directly.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs, typical view only
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
# Their setup and hold times are typical too, so both checks grow by 10%.
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# Scan chains
# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk.
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring_outside -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Functional pins
# These pins have a budget in functional mode only. Bound their inputs to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {tx_in_valid tx_in_frame tx_in_i[*] tx_in_q[*] fb_in_valid fb_in_i[*] fb_in_q[*] ring_in_valid ring_in_data[*]}]
# Their outputs change with the shifted data and are not read. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -to [get_ports {tx_out_valid tx_out_frame tx_out_i[*] tx_out_q[*] ring_out_valid ring_out_data[*]}]

# Resets
# With the synchronizers bypassed, core_rst_n and ring_rst_n reach the flops
# directly and asynchronously to the shift clocks. Bound them like the scan inputs.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The tester holds each reset for many shift cycles, so hold at the pins is not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core handshake
# Functional crossings stay in place during shift. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Crossing paths are sampled through synchronizers, so hold between the clocks is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring handshake
# Functional crossings stay in place during shift. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Crossing paths are sampled through synchronizers, so hold between the clocks is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
