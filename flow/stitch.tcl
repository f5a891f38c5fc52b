# Scan chains after the first global placement

source flow/setup.tcl
read_db $flow_dir/2_1_global.odb
read_flow_constraints

source flow/scan_stitch.tcl

# Tie the supplies of the cells that hold scan_out
global_connect

# Place the pins again with the chain ends known
source flow/pins.tcl

save_stage 2_2_stitched
