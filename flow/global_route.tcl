# Global routing and repair on routed estimates

source flow/setup.tcl
source flow/layout_checks.tcl
read_db $flow_dir/3_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and nothing above
source $kit/layers.tcl
set_global_routing_layer_adjustment M2-M7 0.25

global_route -verbose
estimate_parasitics -global_routing
puts "flow: on global routes, before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair on the routes and update them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
admit_slvt 20
# Hold aims 2 ps past the flow's margin, since detailed routing took up to 2 ps of it.
repair_timing -hold -hold_margin [setting groute_hold_margin 12]
detailed_placement
global_route -end_incremental
check_placement

# Route again in full for the congestion report
global_route -verbose -congestion_report_file $flow_dir/4_1_congestion.rpt

check_design
check_chains 8
save_stage 4_1_groute

# Report the repaired timing on the routes
estimate_parasitics -global_routing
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
report_checks -path_delay max -group_path_count 10 -format end > $flow_dir/4_1_groute_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/4_1_groute_paths.rpt
