# Global placement

source flow/setup.tcl
read_db $flow_dir/1_floorplan.odb
read_flow_constraints

global_placement -timing_driven -density [setting place_density 0.6]
check_design 0
save_stage 2_1_global
