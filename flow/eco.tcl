# Timing repair on the routed database

source flow/setup.tcl
source flow/layout_checks.tcl
read_db $flow_dir/4_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $kit/layers.tcl
set block [ord::get_db_block]

# Read the named sign-off parasitics, else extract them
set parasitics ""
if {[info exists ::env(ECO_PARASITICS)]} { set parasitics $::env(ECO_PARASITICS) }
set spef_files [dict create]
if {$parasitics ne ""} {
    foreach file [glob -nocomplain -directory $parasitics *.spef] {
        set name [string tolower [file rootname [file tail $file]]]
        foreach corner {ss ff} {
            if {[string match "*$corner*" $name]} { dict set spef_files $corner $file }
        }
    }
}
set_extraction_rules_file $platform/rcx_patterns.rules

# Use them only if they belong to this database
# A sign-off run of the repaired layout has more nets than the routed database
# that this stage starts from, and its figures would not fit.
proc spef_net_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    return $count
}
set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed_nets }
}
dict for {corner file} $spef_files {
    set count [spef_net_count $file]
    if {$count != $routed_nets} {
        puts "eco: $file holds $count nets, the database $routed_nets routed nets, so it is left out"
        dict unset spef_files $corner
    }
}

if {[dict size $spef_files] == 2} {
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
        puts "eco: read $file for $corner"
    }
} else {
    puts "eco: no sign-off parasitics[expr {$parasitics eq "" ? " named" : " in $parasitics"}], extracting"
    extract_parasitics -for_timing
}

# Find what misses the flow's margins
# Setup keeps 20 ps and hold at FF 10 ps over sign-off's figures.
set setup_margin 20
set hold_margin 10
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: worst setup slack %.2f ps, worst hold slack %.2f ps" $setup_slack $hold_slack]
with_output_to_variable slew_report { report_check_types -max_slew -max_capacitance -violators }
set limit_misses [regexp -all {VIOLATED} $slew_report]

if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && !$limit_misses} {
    puts "eco: nothing to repair"
} else {
    puts "eco: repairing $limit_misses limit misses and timing"

    # Note each cell's master before the repair
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

    remove_fillers
    global_route -verbose
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    admit_slvt $setup_margin
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

    # Legalize only new and resized cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }
    puts "eco: [llength $changed] new or resized cells"

    # Reroute the nets of the changed cells
    set touched 0
    foreach inst $changed {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    puts "eco: $touched nets to reroute"
    global_route -end_incremental
    # Keep M1 to the cells, as in the routing stage
    detailed_route -output_drc $flow_dir/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
}

check_placement
detailed_route -check_only -output_drc $flow_dir/5_eco_drc.rpt
puts "flow: [drc_markers $flow_dir/5_eco_drc.rpt] routing violations"
check_design
check_chains 8
save_stage 5_eco

# Report timing on extracted wires
extract_parasitics -for_timing
report_port_skew core_clk [get_ports {tx_in_* fb_in_*}] [get_ports {tx_out_*}] 20
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_instance_counts
