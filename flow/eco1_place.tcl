# ECO step 2: placement, clock, scan and timing repair

read_db $flow_dir/eco1_1_edit.odb
set block [ord::get_db_block]
set patch_cells [lmap name [recalled_names eco1_cells] { $block findInst $name }]
set patch_registers {}
foreach inst $patch_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend patch_registers $inst }
}
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Take out the fill, noting each cell to put back later
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
puts "eco1: took out [llength $fill] fill cells"

# Place the patch where its nets pull it
pull_into_place $patch_cells 200

# Hook the registers on the nearest leaf of their clock
# The patch's clk_act registers go on leaves of the gate that clocks stage 7;
# the count goes on leaves of the ungated core clock, like update_command.
proc leaf_suffix {register} {
    set net [[[$::block findInst $register] findITerm CLK] getNet]
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> suffix]} { error "eco1: $register is not on a leaf" }
    return $suffix
}
set leaves [dict create \
    eco1_hook_clk_act [clock_leaves [leaf_suffix {u_act.stage7_bypass$_DFF_P_}]] \
    eco1_hook_clk [clock_leaves [leaf_suffix {u_regs.update_command$_SDFF_PP0_}]]]
set clock_nets {}
dict for {hook candidates} $leaves {
    set net [$block findNet $hook]
    foreach term [$net getITerms] {
        set leaf [nearest_net $candidates [inst_centre [$term getInst]]]
        $term disconnect
        $term connect $leaf
        lappend clock_nets $leaf
        puts "clock: [[$term getInst] getName] on [$leaf getName]"
    }
    odb::dbNet_destroy $net
}
set clock_nets [lsort -unique $clock_nets]

# Take the reset from the nearest net of the synchronized reset's tree
# The scan-mode mux behind u_core_rst_sync drives rst_n, the polarity the patch reads.
set reset_root [[[$block findInst {u_core_rst_sync.stage_second$_DFF_PN1_}] findITerm QN] getNet]
set mux ""
foreach term [$reset_root getITerms] {
    if {![$term isOutputSignal]} { set mux [$term getInst] }
}
if {$mux eq "" || ![string match OA222* [[$mux getMaster] getName]]} { error "eco1: no reset mux after u_core_rst_sync" }
set reset_nets {}
foreach {net inversions} [buffer_tree [[$mux findITerm Y] getNet]] {
    if {!$inversions} { lappend reset_nets $net }
}
set hook [$block findNet eco1_hook_rst_n]
set sum_x 0
set sum_y 0
set loads [$hook getITerms]
foreach term $loads {
    lassign [inst_centre [$term getInst]] x y
    incr sum_x $x
    incr sum_y $y
}
set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
set reset_net [nearest_net $reset_nets $centre]
move_loads $hook $reset_net
puts "eco1: the count's reset reads [$reset_net getName], [llength $loads] loads near [microns $centre]"

# Take scan_en from the nearest net of its tree
set enable_nets [tree_nets_feeding [[$block findBTerm scan_en] getNet] SE]
foreach inst $patch_registers {
    set net [nearest_net $enable_nets [inst_centre $inst]]
    [$inst findITerm SE] connect $net
    puts "scan: [$inst getName] takes scan_en from [$net getName]"
}

# Stitch each register ahead of the nearest flop of a core_clk chain
# Chain 7 runs on ring_clk and takes none.
set core_chains 7
set members [chain_members $core_chains]
set joined [dict create]
foreach inst $patch_registers {
    set point [inst_centre $inst]
    set best ""
    dict for {name place} $members {
        set span [distance [inst_centre [$block findInst $name]] $point]
        if {$best eq "" || $span < $best_distance} {
            set best $name
            set best_distance $span
        }
    }
    set follower [$block findInst $best]
    set scan_input [$follower findITerm SI]
    set feed [$scan_input getNet]
    set own [$inst findITerm SI]
    $own disconnect
    $own connect $feed
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    set chain [lindex [dict get $members $best] 0]
    dict incr joined $chain
    puts "scan: [$inst getName] joins chain $chain ahead of $best"
}

# Legalize the patch with every released cell locked
proc legalize {movable} {
    set free [dict create]
    foreach inst $movable { dict set free $inst 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [dict create]
    foreach inst $movable { dict set before $inst [$inst getLocation] }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set worst 0
    foreach inst $movable {
        lassign [dict get $before $inst] x y
        lassign [$inst getLocation] new_x new_y
        set worst [expr {max($worst, abs($new_x - $x) + abs($new_y - $y))}]
    }
    puts [format "eco1: legalized %d cells, the furthest by %.2f um" [llength $movable] [expr {$worst / 1000.0}]]
}
legalize $patch_cells

# Time the untouched nets on the release's parasitics and the rest on estimates
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set is_patch [dict create]
foreach inst $patch_cells { dict set is_patch $inst 1 }
proc touched_nets {} {
    set nets [dict create]
    foreach inst [dict keys $::is_patch] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $net 1 }
        }
    }
    dict keys $nets
}
set touched [touched_nets]
estimate_parasitics -placement
set touched_names [lmap net $touched { $net getName }]
foreach corner {ss ff} {
    set spef $flow_dir/eco1_untouched_$corner.spef
    set dropped [filter_spef $release_parasitics/[string toupper $corner].spef $spef $touched_names]
    read_spef -corner $corner $spef
    puts "eco1: $corner parasitics of the release read, $dropped touched nets left to estimates"
}
report_worst_slack -max
report_worst_slack -min

# Repair only the patch's nets and cells
# Released cells, untouched nets and the clock leaves stay as they are.
set touched_set [dict create]
foreach net $touched { dict set touched_set $net 1 }
foreach inst [$block getInsts] {
    if {![dict exists $is_patch $inst]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $touched_set $net] || $net in $clock_nets} { $net setDoNotTouch 1 }
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Keep the flow's margins: 20 ps of setup at SS and 10 ps of hold at FF
repair_design
repair_timing -setup -setup_margin 20 -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin 10 -skip_cell_moves

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Sort the repair's changes
set repair_cells {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend repair_cells $inst
        dict set is_patch $inst 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
foreach name $resized {
    if {![dict exists $is_patch [$block findInst $name]]} { error "eco1: repair resized the released cell $name" }
}
puts "eco1: repair added [llength $repair_cells] cells and resized [llength $resized] patch cells"
set patch_cells [dict keys $is_patch]
legalize $patch_cells

# Put back the fill that the patch leaves free
set taken [dict create]
foreach inst $patch_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed {}
set restored 0
foreach item $fill {
    lassign $item name master_name x y orient status
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span left end
            if {$left < $right && $x < $end} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts "eco1: put back $restored fill cells, [llength $removed] stay out under the patch"
global_connect
check_placement

# Report the timing on estimates
set touched [touched_nets]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $patch_cells { $inst getName }]]] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap inst $patch_cells { $inst getName }]]] -format end -group_path_count 5

check_design
check_chains 8
remember_names eco1_cells [lmap inst $patch_cells { $inst getName }]
remember_names eco1_nets [lmap net $touched { $net getName }]
remember_names eco1_fill_removed $removed
dict for {chain count} $joined { puts "scan: chain $chain took $count patch registers" }
save_stage eco1_2_place
