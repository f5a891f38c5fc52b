# ECO step 3: incremental routing and fill

read_db $flow_dir/eco1_2_place.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $kit/layers.tcl
set block [ord::get_db_block]

# Route the guides again on the layers of the routing stage
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose

# Take the wires off every net whose pins changed
global_route -start_incremental
set destroyed 0
foreach name [recalled_names eco1_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco1: took the wires off $destroyed nets, [llength [recalled_names eco1_nets]] nets to route"
global_route -end_incremental

# Route in detail on M2 to M7, as the routing stage does
set before [wire_signatures]
detailed_route -output_drc $flow_dir/eco1_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set after [wire_signatures]
set rerouted {}
dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend rerouted $name }
}
set neighbours [expr {[llength $rerouted] - [llength [recalled_names eco1_nets]]}]
puts "eco1: the router wired [llength $rerouted] nets, [llength [recalled_names eco1_nets]] touched and $neighbours neighbours"
remember_names eco1_rerouted $rerouted

# Fill the gaps under new names
filler_placement -prefix ECO1_FILL_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

detailed_route -check_only -output_drc $flow_dir/eco1_3_route_drc.rpt
puts "flow: [drc_markers $flow_dir/eco1_3_route_drc.rpt] routing violations"
check_design
check_chains 8
save_stage eco1_3_route
