# ECO step 2: routing of the touched nets on M2 and M3

read_db $flow_dir/eco3_1_edit.odb
set block [ord::get_db_block]
set changed [lmap name [recalled_names eco3_nets] { $block findNet $name }]
set before [wire_signatures]

# Hold every other net as it is
set held [hold_routed_nets $changed]
puts "eco3: held [llength $held] routed nets as fixed wiring"

# Route on M2 and M3 alone
# The pins lie on M1 and every tap lies within a few tens of microns, so two
# layers reach them, and M4 to M7 keep their shapes but where a touched net's
# released wire is taken off.
source $kit/layers.tcl
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 1.0
global_route -verbose
detailed_route -output_drc $flow_dir/eco3_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M3
release_held_nets $held

# Check that only the touched nets were wired
set rerouted {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} { lappend rerouted $name }
}
set unrouted [lmap net $changed { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
set foreign [lmap name $rerouted { expr {[lsearch -exact [recalled_names eco3_nets] $name] < 0 ? $name : [continue]} }]
puts "eco3: the router wired [llength $rerouted] nets of [llength $changed] touched"
if {[llength $unrouted]} { error "eco3: touched nets left unrouted: $unrouted" }
if {[llength $foreign]} { error "eco3: the router changed other nets: [lrange $foreign 0 9]" }

detailed_route -check_only -output_drc $flow_dir/eco3_2_route_drc.rpt
puts "flow: [drc_markers $flow_dir/eco3_2_route_drc.rpt] routing violations"
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
check_design_with_spares
check_chains_with_spares 8
save_stage eco3_2_route
