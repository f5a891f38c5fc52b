# ECO step 4: final database, DEF and netlist, with the ECO's figures

read_db $flow_dir/eco1_3_route.odb
set block [ord::get_db_block]
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

check_placement
report_instance_counts
report_design_area
write_db $flow_dir/final.odb

# Write the DEF without the clock trunk rule, as the flow's final stage does
# The sign-off reads the DEF with the kit's nine-layer LEF, which refuses a
# rule that names only M1 to M7. The rule keeps every width, so the wires stay.
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer_rule getWidth] != [$layer getWidth]} {
            error "flow: rule [$rule getName] widens [$layer getName], so the DEF can't drop it"
        }
    }
}
write_def $flow_dir/final.def
set channel [open $flow_dir/final.def]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set in_rules 0
set ruled_nets 0
foreach line $lines {
    if {$in_rules} {
        if {$line eq "END NONDEFAULTRULES"} { set in_rules 0 }
        continue
    }
    if {[string match "NONDEFAULTRULES *" $line]} {
        set in_rules 1
        continue
    }
    if {[string first TAPER $line] >= 0 || [string first NONDEFAULTRULE $line] >= 0} {
        incr ruled_nets [regsub { \+ NONDEFAULTRULE \S+} $line {} line]
        regsub {^(\s*(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) \S+) (?:TAPER|TAPERRULE \S+) +} $line {\1 } line
        if {[regexp {NONDEFAULTRULE|TAPERRULE|^\s*(\+ ROUTED|NEW) \S+ TAPER } $line]} {
            error "flow: final.def keeps a rule in: $line"
        }
    }
    lappend kept $line
}
unset lines
set channel [open $flow_dir/final.def w]
puts -nonewline $channel [join $kept "\n"]
close $channel
unset kept
puts "flow: final.def written without the rule of $ruled_nets clock nets"
write_verilog $flow_dir/final.v
puts "flow: saved $flow_dir/final.odb, .def and .v"

# Compare the cells with the released layout
set start [dict create]
set channel [open $flow_dir/eco1_start.cells]
while {[gets $channel line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
}
close $channel
set added [dict create]
set resized {}
set moved {}
set new_fill 0
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set now [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name]} {
        if {[string match ECO1_FILL_* $name]} {
            incr new_fill
        } else {
            dict incr added $master
        }
        continue
    }
    dict set seen $name 1
    set was [dict get $start $name]
    if {[lindex $was 0] ne $master} { lappend resized "$name [lindex $was 0] $master" }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} { lappend moved $name }
}
set removed [dict create]
set removed_cells {}
dict for {name was} $start {
    if {[dict exists $seen $name]} continue
    dict incr removed [lindex $was 0]
    if {[lindex $was 0] ni $fill_masters} { lappend removed_cells $name }
}
set total 0
dict for {master count} $added { incr total $count }
puts "eco1: cells added $total, and $new_fill new fill cells"
foreach master [lsort [dict keys $added]] { puts [format "eco1:   %-26s %3d" $master [dict get $added $master]] }
set total 0
dict for {master count} $removed { incr total $count }
puts "eco1: cells removed $total"
foreach master [lsort [dict keys $removed]] { puts [format "eco1:   %-26s %3d" $master [dict get $removed $master]] }
puts "eco1: cells resized [llength $resized]"
foreach line $resized { puts "eco1:   $line" }
puts "eco1: released cells moved [llength $moved]"
if {[llength $moved]} { error "eco1: released cells moved: [lrange $moved 0 9]" }
if {[llength $removed_cells]} { error "eco1: cells other than fill removed: [lrange $removed_cells 0 9]" }

# Compare the wires with the released layout
set start_wires [dict create]
set channel [open $flow_dir/eco1_start.wires]
while {[gets $channel line] >= 0} { dict set start_wires [lindex $line 0] [lrange $line 1 end] }
close $channel
set rerouted 0
set new_nets 0
dict for {name signature} [wire_signatures] {
    if {![dict exists $start_wires $name]} {
        incr new_nets
    } elseif {[dict get $start_wires $name] ne $signature} {
        incr rerouted
    }
}
puts "eco1: nets rerouted [expr {$rerouted + $new_nets}], $new_nets of them new and $rerouted released"

# Report the chain of each patch register and the chains' lengths
set members [chain_members 8]
foreach name [lsort [recalled_names eco1_cells]] {
    if {![dict exists $members $name]} continue
    lassign [dict get $members $name] chain position
    puts "scan: $name in chain $chain at position $position"
}
check_chains 8

# Time the routed layout on extracted wires
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set patch_pins [get_pins -of_objects [get_cells [recalled_names eco1_cells]]]
puts "eco1: worst slack overall"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
puts "eco1: worst paths through the patch"
report_checks -path_delay max -through $patch_pins -format end -group_path_count 10
report_checks -path_delay min -through $patch_pins -format end -group_path_count 10
report_checks -path_delay max -through $patch_pins -fields {slew cap fanout} > $flow_dir/eco1_setup.rpt
report_checks -path_delay min -through $patch_pins -fields {slew cap fanout} > $flow_dir/eco1_hold.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/eco1_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
