# Detailed placement and repair

source flow/setup.tcl
read_db $flow_dir/2_2_stitched.odb
read_flow_constraints

detailed_placement
estimate_parasitics -placement

# Buffer every port that switches
# Each input and output then meets one buffer, not the logic behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# Repair slew, load and fanout, then setup
repair_design
repair_timing -setup
admit_slvt 0
detailed_placement
check_placement

# Place the level's spare clusters and lock them before the tree
set spare_grid [setting spare_grid {}]
if {[llength $spare_grid]} {
    source flow/eco1_procs.tcl
    source flow/eco2_procs.tcl
    lassign [place_spare_clusters {*}$spare_grid] spare_cells spare_nets
    foreach inst $spare_cells { $inst setPlacementStatus LOCKED }
    global_connect
    check_placement
}

check_design
save_stage 2_place

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format end > $flow_dir/2_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/2_place_paths.rpt
