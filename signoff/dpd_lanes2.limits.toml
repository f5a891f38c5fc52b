# DPD actuator and adaptation engine, two-lane derivative: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the derivative's planned 52,500 cells
cells = 105000

[limits]
ir_drop_pct = 3

# Cost-reduced stack: M8, M9 and their vias are removed
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the static drop analysis, at 1.1 GHz (estimates)
[power.macro_mw]
fakeram7_64x28 = 3.0
fakeram_256x64 = 6.0
fakeram7_128x64 = 5.0

# Core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Register ring clock, functional
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Both clocks during scan shift
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Transmit input from crest-factor reduction
[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

# Transmit output to the interpolator
[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.365]

# Feedback input from the observation-receiver decimator
[[timing.port]]
name = ["fb_in_*"]
modes = ["func"]
input_ns = [0.0, 0.455]

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan chains during shift
[[timing.port]]
name = ["scan_in*"]
modes = ["scan_shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift"]
output_pct = [0.0, 30.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Update time from trigger to armed swap, with two correlation lanes
[[goal]]
figure = "bench_update_cycles"
max = 35000

# Transmit latency
[[goal]]
figure = "bench_tx_latency_cycles"
max = 9

# Sustained transmit rate
[[goal]]
figure = "bench_tx_msps"
min = 983.04

# Same outline as 1.x: die 169.506 x 122.310 um
[[goal]]
figure = "die_area_um2"
min = 20712
max = 20753

# Same 1.4:1 slot shape, wider east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.38
max = 1.42
