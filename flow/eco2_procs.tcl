# Procedures of the release 1.2 spare cells

# Spare mix of one cluster: kind, master and count
# The kinds and counts are the specification's (Floorplan, Spare cells).
set spare_mix {
    inv   INVx1_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2  XOR2x2_ASAP7_75t_R  1
    xnor2 XNOR2x2_ASAP7_75t_R 1
    ao22  AO22x1_ASAP7_75t_R  1
    sdf   SDFHx1_ASAP7_75t_R  2
    tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set fill_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

proc is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::fill_masters}
}

# Free sites of every row, with fill counted as free
# Returns a dict from a row's y to a list of {left right orient site} spans in
# database units, sorted by left edge.
proc free_spans {} {
    set block [ord::get_db_block]
    set taken [dict create]
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} continue
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set box [$inst getBBox]
                lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
            }
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    # Keep out of placement blockages and macro halos
    # The rows already stop at the floorplan's halos; these cover any that the
    # database holds besides.
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach keep_out $keep_outs {
        lassign $keep_out left bottom right top
        foreach row [$block getRows] {
            set y [[$row getBBox] yMin]
            if {$y < $top && $y + $::row_height > $bottom} { dict lappend taken $y [list $left $right] }
        }
    }
    puts "spares: [llength $keep_outs] blockages and macro halos besides the rows"
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set site [[$row getSite] getWidth]
        set cursor [$box xMin]
        set blocked {}
        if {[dict exists $taken $y]} { set blocked [lsort -integer -index 0 [dict get $taken $y]] }
        foreach span $blocked {
            lassign $span left right
            if {$right <= $cursor || $left >= [$box xMax]} continue
            if {$left > $cursor} { dict lappend spans $y [list $cursor $left [$row getOrient] $site] }
            set cursor [expr {max($cursor, $right)}]
        }
        if {$cursor < [$box xMax]} { dict lappend spans $y [list $cursor [$box xMax] [$row getOrient] $site] }
    }
    dict for {y list} $spans { dict set spans $y [lsort -integer -index 0 $list] }
    return $spans
}

# Take the free place nearest a point for a cell of a given width
# The search widens row by row until no nearer row can beat the best place.
# Returns {x y orient} and removes the place from the spans.
proc take_place {spans_name point width} {
    upvar $spans_name spans
    lassign $point px py
    set best ""
    set best_distance ""
    set rows {}
    foreach y [dict keys $spans] { lappend rows [list $y [expr {abs($y + $::row_height / 2 - $py)}]] }
    foreach item [lsort -integer -index 1 $rows] {
        lassign $item y dy
        if {$best ne "" && $dy >= $best_distance} break
        set index 0
        foreach span [dict get $spans $y] {
            lassign $span left right orient site
            if {$right - $left >= $width} {
                set x [expr {$px - $width / 2}]
                set x [expr {max($left, min($x, $right - $width))}]
                set x [expr {$left + (($x - $left) / $site) * $site}]
                set span_distance [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$best eq "" || $span_distance < $best_distance} {
                    set best [list $x $y $orient $index]
                    set best_distance $span_distance
                }
            }
            incr index
        }
    }
    if {$best eq ""} { error "spares: no free place of [expr {$width / 1000.0}] um near [microns $point]" }
    lassign $best x y orient index
    set list [dict get $spans $y]
    lassign [lindex $list $index] left right orient site
    set pieces {}
    if {$x > $left} { lappend pieces [list $left $x $orient $site] }
    if {$x + $width < $right} { lappend pieces [list [expr {$x + $width}] $right $orient $site] }
    dict set spans $y [lreplace $list $index $index {*}$pieces]
    list $x $y $orient
}

# Centroid of the registers whose names match any of the patterns
proc register_centroid {registers patterns} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $registers {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [inst_centre $inst] x y
                incr sum_x $x
                incr sum_y $y
                incr count
                break
            }
        }
    }
    if {!$count} { error "spares: no register matches $patterns" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

# Signal input pins of an instance, clock pins included
proc input_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend terms $term }
    }
    return $terms
}

# Place a cluster of spares at each grid point and at the control registers
# Clusters take the free sites nearest their point, widest cell first, and
# any fill under them is taken out. Every spare input is tied to its
# cluster's tie-low cell, and cells and tie nets are marked dont_touch.
# Returns the cells and the tie nets.
# Move a point out of every macro box it lies in, to the nearest edge inside the core
proc snap_off_macros {point boxes core} {
    lassign $point x y origin
    for {set round 0} {$round < 4} {incr round} {
        set inside {}
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} { set inside $box }
        }
        if {![llength $inside]} { return [list $x $y $origin] }
        lassign $inside left bottom right top
        set step $::row_height
        set choices {}
        foreach {cx cy} [list [expr {$left - $step}] $y [expr {$right + $step}] $y $x [expr {$bottom - $step}] $x [expr {$top + $step}]] {
            if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
            lappend choices [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
        }
        if {![llength $choices]} { error "spares: grid point [microns [list $x $y]] lies on a macro that fills the core" }
        lassign [lindex [lsort -integer -index 0 $choices] 0] moved x y
        puts "spares: grid point moved off a macro to [microns [list $x $y]]"
    }
    error "spares: grid point [microns [list $x $y]] lies among macros"
}

proc place_spare_clusters {columns rows} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Lay the grid points over the core
    set core [$block getCoreArea]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
            lappend points [list $x $y grid]
        }
    }

    # Move grid points off the macros
    # A point over a macro would scatter its cluster around the macro's edges
    # and gaps, and leave holes in the reach, so it goes to the nearest edge
    # of the macro and its halo, a row inside the free area.
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [list 0 0 0 0]
        if {$halo ne "NULL"} { set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
        lassign $margin left bottom right top
        lappend macro_boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    }
    set points [lmap point $points { snap_off_macros $point $macro_boxes $core }]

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
        if {![llength $group]} { error "spares: no registers for the dense cluster $name" }
        lassign [register_centroid $group *] x y count
        lappend points [list $x $y $name]
        puts "spares: dense point $name at [microns [list $x $y]], centroid of $count registers"
    }
    puts "spares: [llength $points] cluster points"

    # Place each cluster's cells in the free sites nearest its point, widest first
    # Released cells stay where they are, since only free sites and fill are taken.
    set spans [free_spans]
    set cells {}
    set cluster 0
    set cluster_report {}
    foreach point $points {
        lassign $point px py origin
        set tag [format "spare_c%02d" $cluster]
        set members [list [list $::spare_tie_master ${tag}_tielo]]
        foreach {kind master count} $::spare_mix {
            for {set index 0} {$index < $count} {incr index} { lappend members [list $master ${tag}_${kind}_$index] }
        }
        set sized {}
        foreach member $members {
            lassign $member master_name name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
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
        lappend cluster_report [format "spares: cluster %s (%s) at %s, %d cells within %.2f um" \
            $tag $origin [microns [list $px $py]] [llength $placed] [expr {$spread / double($dbu)}]]
        incr cluster
    }
    puts [join $cluster_report "\n"]
    puts "spares: placed [llength $cells] cells in [llength $points] clusters"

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
    puts "spares: took out $fill_removed fill cells under the spares"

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
        if {$index == 0} { puts "spares: each tie net loads $inputs spare inputs" }
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    list $cells $nets
}

# Check constraints and supplies
# The flow's own check lets the spare flops' clock pins alone stay unclocked.
proc check_design_with_spares {} {
    check_design
}

# Trace the chains with the spare flops left out of them
proc check_chains_with_spares {chains} {
    check_chains $chains
    dict for {name place} [chain_members $chains] {
        if {[string match spare_c* $name]} { error "scan: spare $name stands in chain [lindex $place 0]" }
    }
}
