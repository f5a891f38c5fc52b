# Clock trees and repair

source flow/setup.tcl
source flow/layout_checks.tcl
read_db $flow_dir/2_place.odb
read_flow_constraints

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree once it stands.
set block [ord::get_db_block]
set sram_roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_roots [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "clock: [dict size $sram_roots] SRAM clock pins taken off the tree"

# Price clock wires on M5
set_wire_rc -clock -layer M5

# Build core_clk and ring_clk
# The root gates stay single, so each one roots the subtree of its units.
# The skew bound keeps the port registers near the mean arrival. The builder
# gives no rule of its own, since its levels take in leaf nets too: the trunk
# rule is given below, once the SRAMs hang on the tree.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -no_inverters -no_gate_clones -max_skew 15 -apply_ndr none

# Nets of a tree below a root net that drive flops
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            set register_load 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $master]} {
                    set register_load 1
                }
            }
            if {$register_load} { lappend leaves $net }
        }
        set queue $next
    }
    return $leaves
}

# Hang each SRAM on the tree beside its nearest leaf buffer
# A buffer of its own, fed from that leaf buffer's input, gives the macro the
# registers' latency without loading their leaf.
dict for {name root} $sram_roots {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves [$block findNet $root]] {
        foreach term [$leaf getITerms] {
            if {![$term isOutputSignal]} continue
            lassign [[$term getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$term getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "clock: no leaf buffer of $root for $name" }
    $pin connect [[$best findITerm A] getNet]
    set dbu [$block getDbUnitsPerMicron]
    set macro_box [$inst getBBox]
    set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -3.0 : 3.0}]
    set location [list [expr {$pin_x / double($dbu) + $side}] [expr {$pin_y / double($dbu)}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins -of_objects [get_cells $name] -filter "name == clk"] \
        -location $location -buffer_name sram_clock -net_name sram_clock
    puts [format "clock: %s beside %s, %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}
global_connect

# Route the trunks at double spacing
# Every net that drives a clock buffer or gate gets the rule. The leaf nets into
# registers and SRAMs keep the default rule, since they are many and short.
create_ndr -name clock_trunk -width *1 -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [regexp {^(BUF|ICG)} [[[$term getInst] getMaster] getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_nets
            break
        }
    }
}
puts "clock: $trunk_nets trunk nets at double spacing"

# Re-read the port delays against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
check_design 0

estimate_parasitics -placement
puts "flow: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup at SS and hold at FF with margin
repair_design
repair_timing -setup -setup_margin 20
admit_slvt 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

check_design
check_chains 8
save_stage 3_cts

# Report the tree and the repaired timing
estimate_parasitics -placement
report_scan_enable_tree
report_clock_pin_slew
report_port_skew core_clk [get_ports {tx_in_* fb_in_*}] [get_ports {tx_out_*}] 20
report_root_gates {u_gate_act.u_cell u_gate_cap.u_cell u_gate_corr.u_cell u_gate_solve.u_cell}
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
report_instance_counts
report_check_types -max_delay -min_delay -max_slew -max_capacitance -max_fanout -clock_gating_setup -clock_gating_hold
report_checks -path_delay max -group_path_count 10 -format end > $flow_dir/3_cts_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/3_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $flow_dir/3_cts_hold.rpt
