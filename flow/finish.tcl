# Final database and DEF

source flow/setup.tcl
source flow/layout_checks.tcl
read_db $flow_dir/5_eco.odb

check_placement
report_instance_counts
report_design_area
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "flow: saved $flow_dir/final.odb, .def and .v"
