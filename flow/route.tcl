# Detailed routing and fill

source flow/setup.tcl
source flow/layout_checks.tcl
read_db $flow_dir/4_1_groute.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Route again on the same layers for the guides
source $kit/layers.tcl
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

# Route in detail on M2 to M7
# M1 is left to the cells. A router wire or patch on M1 that crosses a pin's
# horizontal tab widens the M1 round the cell's V0, which the kit's rule
# V0.M1.AUX.3 forbids, so pins are reached by VIA12 from M2 alone.
detailed_route -output_drc $flow_dir/4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Check antennas
# The kit's technology LEF states no antenna rule, so this finds nothing on ASAP7.
set antenna_violations [check_antennas]
puts "flow: $antenna_violations antenna violations"

# Fill the rows
# Plain fillers carry only the rails, so they need no further routing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

detailed_route -check_only -output_drc $flow_dir/4_route_drc.rpt
puts "flow: [drc_markers $flow_dir/4_route_drc.rpt] routing violations"
check_design
check_chains 8
save_stage 4_route

# Report timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_port_skew core_clk [get_ports {tx_in_* fb_in_*}] [get_ports {tx_out_*}] 20
report_clock_pin_slew
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_instance_counts
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end > $flow_dir/4_route_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/4_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $flow_dir/4_route_hold.rpt
