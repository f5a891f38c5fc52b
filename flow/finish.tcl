# Final database and DEF

source flow/setup.tcl
source flow/layout_checks.tcl
read_db $flow_dir/5_eco.odb

check_placement
report_instance_counts
report_design_area
write_db $flow_dir/final.odb

# Write the DEF without the clock trunk rule
# The sign-off reads the DEF with the kit's nine-layer LEF, whose reader refuses
# a rule that names only M1 to M7, and the flow's own readers refuse a rule that
# names M8 and M9. The rule keeps every width, so the DEF can drop it and its
# tapers with no change to the wires. final.odb keeps the rule.
set block [ord::get_db_block]
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        if {[$layer_rule getWidth] != [$layer getWidth]} {
            error "flow: rule [$rule getName] widens [$layer getName], so the DEF can't drop it"
        }
    }
}
write_def $flow_dir/final.def

# Drop the rule section, the nets' rules and the tapers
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
set channel [open $flow_dir/final.def w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "flow: final.def written without the rule of $ruled_nets clock nets"

write_verilog $flow_dir/final.v
puts "flow: saved $flow_dir/final.odb, .def and .v"
