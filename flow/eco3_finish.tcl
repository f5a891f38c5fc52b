# ECO step 3: final database, DEF and netlist, with the ECO's figures

read_db $flow_dir/eco3_2_route.odb
set block [ord::get_db_block]

check_placement
report_instance_counts
report_design_area
write_db $flow_dir/final.odb
write_sign_off_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "flow: saved $flow_dir/final.odb, .def and .v"

# Compare the cells with the released layout
# A metal-only change keeps every cell, fill included, with its master and place.
set start [read_start $flow_dir/eco3_start.cells]
set differ {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name]} {
        incr added
        lappend differ "$name added"
    } elseif {[dict get $start $name] ne $now} {
        lappend differ "$name was [dict get $start $name], now $now"
    }
}
set removed [expr {[dict size $start] - ([llength [$block getInsts]] - $added)}]
puts "eco3: cells added $added, removed $removed, moved or resized [expr {[llength $differ] - $added}], of [dict size $start]"
if {[llength $differ] || $removed} { error "eco3: the cells changed: [lrange $differ 0 9]" }

# Compare the wires with the released layout
set start_wires [read_start $flow_dir/eco3_start.wires]
set rerouted {}
set new_nets {}
dict for {name signature} [wire_signatures] {
    if {![dict exists $start_wires $name]} {
        lappend new_nets $name
    } elseif {[dict get $start_wires $name] ne $signature} {
        lappend rerouted $name
    }
}
puts "eco3: nets rerouted [expr {[llength $rerouted] + [llength $new_nets]}], [llength $new_nets] of them new and [llength $rerouted] released"
foreach name [lsort $rerouted] { puts "eco3:   released net rerouted: $name" }

# Name the layers that the touched nets' shapes changed on
set channel [open $flow_dir/eco3_start.shapes]
set layers [dict create]
while {[gets $channel line] >= 0} {
    lassign $line name shapes
    foreach layer [changed_layers $shapes [layer_shapes [$block findNet $name]]] { dict incr layers $layer }
}
close $channel
puts "eco3: layers changed [join [lsort [dict keys $layers]] {, }]"
dict for {layer nets} $layers { puts "eco3:   $layer on $nets nets" }

# Check the used spares
set used [recalled_names eco3_cells]
foreach name $used {
    set inst [$block findInst $name]
    regexp {^(spare_c\d+)_} $name -> cluster
    if {![$inst isDoNotTouch]} { error "eco3: $name lost dont_touch" }
    set output "NULL"
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { set output [$term getNet] } }
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} { error "eco3: used spare $name drives nothing" }
}
puts "eco3: [llength $used] spares in use, each driving a load and marked dont_touch"
check_chains_with_spares 8

# Time the routed layout on extracted wires
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
puts "eco3: worst slack overall"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
set patch_pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -path_delay max -through $patch_pins -fields {slew cap fanout} > $flow_dir/eco3_paths.rpt
report_checks -path_delay min -through $patch_pins >> $flow_dir/eco3_paths.rpt
puts "eco3: worst setup and hold paths through the patch"
report_checks -path_delay max -through $patch_pins -format end
report_checks -path_delay min -through $patch_pins -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
