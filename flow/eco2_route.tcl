# ECO step 2: incremental routing of the tie nets and fill

read_db $flow_dir/eco2_1_place.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $kit/layers.tcl
set block [ord::get_db_block]

# Route the guides again on the layers of the routing stage
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
global_route -start_incremental
global_route -end_incremental

# Route in detail on M2 to M7, as the routing stage does
set before [wire_signatures]
detailed_route -output_drc $flow_dir/eco2_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set after [wire_signatures]
set rerouted {}
dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend rerouted $name }
}
set tie_nets [recalled_names eco2_nets]
set neighbours [expr {[llength $rerouted] - [llength $tie_nets]}]
puts "eco2: the router wired [llength $rerouted] nets, [llength $tie_nets] tie nets and $neighbours neighbours"
remember_names eco2_rerouted $rerouted

# Fill the gaps under new names
filler_placement -prefix ECO2_FILL_ $fill_masters
global_connect
check_placement

detailed_route -check_only -output_drc $flow_dir/eco2_2_route_drc.rpt
puts "flow: [drc_markers $flow_dir/eco2_2_route_drc.rpt] routing violations"
check_design_with_spares
check_chains_with_spares 8
save_stage eco2_2_route
