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
    puts "eco2: [llength $keep_outs] blockages and macro halos besides the rows"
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
    if {$best eq ""} { error "eco2: no free place of [expr {$width / 1000.0}] um near [microns $point]" }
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
    if {!$count} { error "eco2: no register matches $patterns" }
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

# Check constraints and supplies with the spare flops as the only unclocked registers
# A spare flop's clock pin sits on its cluster's tie-low cell, so the timer
# reports it as unclocked. Any other unclocked pin, and every other finding of
# the flow's own design check, still stops the step.
proc check_design_with_spares {} {
    with_output_to_variable report { check_setup -verbose -no_clock }
    set spare_pins 0
    foreach line [split $report "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match {\[*\] *} $pin]
                || [string match "Warning: There are * unclocked register/latch pins." $pin]} continue
        if {![regexp {^spare_c\d+_sdf_\d+/CLK$} $pin]} {
            puts $report
            error "flow: $pin is unclocked"
        }
        incr spare_pins
    }
    puts "flow: $spare_pins unclocked register pins, every one a spare flop's clock pin"
    with_output_to_variable report {
        check_setup -verbose -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
    }
    if {[string match "*Warning*" $report]} {
        puts $report
        error "flow: the constraints leave paths unchecked"
    }
    with_output_to_variable report { check_setup -verbose -no_input_delay }
    foreach line [lrange [split $report "\n"] 1 end] {
        set name [string trim $line]
        if {$name ne "" && ![asynchronous_input $name]} { error "flow: input $name has no delay" }
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { error "flow: $open supply pins are not connected" }
    foreach net {VDD VSS} { check_power_grid -net $net }
    puts "flow: constraints and supplies checked"
}

# Trace the chains with the spare flops left out of them
# The flow's chain check counts every scan flop, so with spares it must stop
# on exactly the spare flops' count, and no spare may stand in a chain.
proc check_chains_with_spares {chains} {
    set spare_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_c* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { incr spare_flops }
    }
    if {![catch {check_chains $chains} message]} { error "scan: the chains hold the $spare_flops spare flops" }
    if {![regexp {^scan: chains hold (\d+) of (\d+) scan flops$} $message -> held total] || $total - $held != $spare_flops} {
        error $message
    }
    dict for {name place} [chain_members $chains] {
        if {[string match spare_c* $name]} { error "scan: spare $name stands in chain [lindex $place 0]" }
    }
    puts "scan: $chains chains intact, $held flops, and the $spare_flops spare flops outside them"
}
