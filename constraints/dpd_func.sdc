# dpd functional mode

# Clocks
# A speed grade gives its core period in ps in DPD_CORE_PERIOD.
set core_period 909
if {[info exists ::env(DPD_CORE_PERIOD)]} { set core_period $::env(DPD_CORE_PERIOD) }
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers are in the path in functional mode.
set_case_analysis 0 [get_ports scan_mode]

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

# Transmit interface, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 410 [get_ports {tx_in_valid tx_in_frame tx_in_i[*] tx_in_q[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_in_valid tx_in_frame tx_in_i[*] tx_in_q[*]}]
set_output_delay {*}$core_outside -max 365 [get_ports {tx_out_valid tx_out_frame tx_out_i[*] tx_out_q[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_out_valid tx_out_frame tx_out_i[*] tx_out_q[*]}]

# Feedback interface, core_clk
set_input_delay {*}$core_outside -max 455 [get_ports {fb_in_valid fb_in_i[*] fb_in_q[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fb_in_valid fb_in_i[*] fb_in_q[*]}]

# Register ring, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains, idle in functional mode
# The scan pins have a budget in shift only and carry no data here. Bound them to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_out needs no bound here: scan_mode holds it at 0 in this mode.

# Resets
# core_rst_n and ring_rst_n set the reset synchronizers asynchronously, and
# their release passes two flops. Bound the pins to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Release is asynchronous to the clocks and the second flop resolves it, so removal and hold at the pins are not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core handshake
# Request, address and data cross from ring_clk into two-flop synchronizers and
# stable holding registers. Bound them to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Crossing paths are sampled through synchronizers, so hold between the clocks is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring handshake
# Acknowledge, read data and status cross back the same way. Bound them to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Crossing paths are sampled through synchronizers, so hold between the clocks is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
