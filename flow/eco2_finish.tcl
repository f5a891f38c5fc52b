# ECO step 3: final database, DEF and netlist, with the ECO's figures

read_db $flow_dir/eco2_2_route.odb
set block [ord::get_db_block]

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
set channel [open $flow_dir/eco2_start.cells]
while {[gets $channel line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
}
close $channel
set added [dict create]
set resized {}
set moved {}
set new_fill 0
set seen [dict create]
set foreign {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set now [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start $name]} {
        if {[string match ECO2_FILL_* $name]} {
            incr new_fill
        } else {
            dict incr added $master
            if {![string match spare_c* $name]} { lappend foreign $name }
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
puts "eco2: cells added $total, and $new_fill new fill cells"
foreach master [lsort [dict keys $added]] { puts [format "eco2:   %-26s %3d" $master [dict get $added $master]] }
set total 0
dict for {master count} $removed { incr total $count }
puts "eco2: cells removed $total"
foreach master [lsort [dict keys $removed]] { puts [format "eco2:   %-26s %3d" $master [dict get $removed $master]] }
puts "eco2: cells resized [llength $resized]"
foreach line $resized { puts "eco2:   $line" }
puts "eco2: released cells moved [llength $moved]"
if {[llength $moved]} { error "eco2: released cells moved: [lrange $moved 0 9]" }
if {[llength $resized]} { error "eco2: released cells resized: [lrange $resized 0 9]" }
if {[llength $removed_cells]} { error "eco2: cells other than fill removed: [lrange $removed_cells 0 9]" }
if {[llength $foreign]} { error "eco2: cells added that are not spares: [lrange $foreign 0 9]" }

# Compare the wires with the released layout
set start_wires [dict create]
set channel [open $flow_dir/eco2_start.wires]
while {[gets $channel line] >= 0} { dict set start_wires [lindex $line 0] [lrange $line 1 end] }
close $channel
set rerouted {}
set new_nets 0
dict for {name signature} [wire_signatures] {
    if {![dict exists $start_wires $name]} {
        incr new_nets
    } elseif {[dict get $start_wires $name] ne $signature} {
        lappend rerouted $name
    }
}
puts "eco2: nets rerouted [expr {[llength $rerouted] + $new_nets}], $new_nets of them new and [llength $rerouted] released"
foreach name [lrange [lsort $rerouted] 0 19] { puts "eco2:   released net rerouted: $name" }

# Check the spares' ties and marks
set untied 0
set loaded 0
set untouched 0
foreach name [recalled_names eco2_cells] {
    set inst [$block findInst $name]
    if {![$inst isDoNotTouch]} { incr untouched }
    regexp {^(spare_c\d+)_} $name -> tag
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || [$net getName] ne "${tag}_low"} { incr untied }
        } elseif {$net ne "NULL" && [$net getName] ne "${tag}_low"} {
            incr loaded
        }
    }
}
puts "eco2: spare inputs off their tie net $untied, spare outputs on a net $loaded, cells without dont_touch $untouched"
if {$untied || $loaded || $untouched} { error "eco2: the spares are not tied and marked as planned" }
check_chains_with_spares 8

# Time the routed layout on extracted wires
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
puts "eco2: worst slack overall"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/eco2_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
