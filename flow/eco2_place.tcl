# ECO step 1: spare clusters in free sites

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Record the released cells and wires for the final comparison
set channel [open $flow_dir/eco2_start.cells w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel
set channel [open $flow_dir/eco2_start.wires w]
dict for {name signature} [wire_signatures] { puts $channel [list $name {*}$signature] }
close $channel
puts "eco2: recorded [llength [$block getInsts]] cells and their wires"

# Lay the grid points over the core
# The specification's grid has 8 columns and 5 rows, for a reach of 25 um.
set core [$block getCoreArea]
set columns 8
set rows 5
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        lappend points [list $x $y grid]
    }
}

# Add dense points at the control registers
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend registers $inst }
}
set ring_side {}
foreach inst $registers {
    if {[regexp {^u_(regs|ring|xing)\.} [$inst getName]]} { lappend ring_side [list $inst [lindex [inst_centre $inst] 0]] }
}
set ring_side [lsort -integer -index 1 $ring_side]
set half [expr {[llength $ring_side] / 2}]
set dense [dict create \
    regs_west [lmap item [lrange $ring_side 0 [expr {$half - 1}]] { lindex $item 0 }] \
    regs_east [lmap item [lrange $ring_side $half end] { lindex $item 0 }]]
foreach {name patterns} {
    seq {u_seq.*}
    cap {u_cap.tx_count* u_cap.fb_count* u_cap.remaining* u_cap.skip_count* u_cap.passes_left*
         u_cap.stream_index* u_cap.*write_word* u_cap.offset* u_cap.*gap* u_cap.capture_error_code*}
    act {u_act.write3_* u_act.swap_armed* u_act.*valid* u_act.*bypass*}
} {
    set group {}
    foreach inst $registers {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend group $inst
                break
            }
        }
    }
    dict set dense $name $group
}
dict for {name group} $dense {
    if {![llength $group]} { error "eco2: no registers for the dense cluster $name" }
    lassign [register_centroid $group *] x y count
    lappend points [list $x $y $name]
    puts "eco2: dense point $name at [microns [list $x $y]], centroid of $count registers"
}
puts "eco2: [llength $points] cluster points"

# Place each cluster's cells in the free sites nearest its point, widest first
# Released cells stay where they are, since only free sites and fill are taken.
set spans [free_spans]
set cells {}
set cluster 0
set cluster_report {}
foreach point $points {
    lassign $point px py origin
    set tag [format "spare_c%02d" $cluster]
    set members [list [list $spare_tie_master ${tag}_tielo]]
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} { lappend members [list $master ${tag}_${kind}_$index] }
    }
    set sized {}
    foreach member $members {
        lassign $member master_name name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "eco2: no master $master_name" }
        lappend sized [list $master $name [$master getWidth]]
    }
    set spread 0
    set placed {}
    foreach member [lsort -integer -decreasing -index 2 $sized] {
        lassign $member master name width
        lassign [take_place spans [list $px $py] $width] x y orient
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed $inst
        set spread [expr {max($spread, [distance [inst_centre $inst] [list $px $py]])}]
    }
    lappend cells {*}$placed
    lappend cluster_report [format "eco2: cluster %s (%s) at %s, %d cells within %.2f um" \
        $tag $origin [microns [list $px $py]] [llength $placed] [expr {$spread / double($dbu)}]]
    incr cluster
}
puts [join $cluster_report "\n"]
puts "eco2: placed [llength $cells] cells in [llength $points] clusters"

# Take out the fill under the new cells
set taken [dict create]
foreach inst $cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    if {![dict exists $taken [$box yMin]]} continue
    foreach span [dict get $taken [$box yMin]] {
        lassign $span left right
        if {$left < [$box xMax] && [$box xMin] < $right} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "eco2: took out $fill_removed fill cells under the spares"

# Tie every spare input to its cluster's tie-low cell
set nets {}
for {set index 0} {$index < $cluster} {incr index} {
    set tag [format "spare_c%02d" $index]
    set net [odb::dbNet_create $block ${tag}_low]
    [[$block findInst ${tag}_tielo] findITerm L] connect $net
    set inputs 0
    foreach inst $cells {
        if {![string match ${tag}_* [$inst getName]] || [$inst getName] eq "${tag}_tielo"} continue
        foreach term [input_terms $inst] {
            $term connect $net
            incr inputs
        }
    }
    $net setDoNotTouch 1
    lappend nets $net
    if {$index == 0} { puts "eco2: each tie net loads $inputs spare inputs" }
}
foreach inst $cells { $inst setDoNotTouch 1 }
global_connect
check_placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
check_design_with_spares

remember_names eco2_cells [lmap inst $cells { $inst getName }]
remember_names eco2_nets [lmap net $nets { $net getName }]
save_stage eco2_1_place
