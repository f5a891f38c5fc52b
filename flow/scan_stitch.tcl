# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set core_clock core_clk
set ring_clock ring_clk
set db [ord::get_db]
set scan_hold_cell AND2x2_ASAP7_75t_R
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} { error "scan: scan_mode drives nothing" }

# Find the driver of a net, a cell pin or an input port
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [list inst $term] }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port $term] }
    }
    return {}
}

# Single input of a buffer, inverter or clock gate that passes a signal on
proc passed_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
    }
    if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB|CKINV)} $master]} { return [lindex $inputs 0] }
    return ""
}

# Source of a signal back through buffers, inverters and clock gates
proc trace_back {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return {} }
        set driver [net_driver $net]
        if {![llength $driver]} { return {} }
        lassign $driver kind source
        if {$kind eq "port"} { return $driver }
        set next [passed_input [$source getInst]]
        if {$next eq ""} { return $driver }
        set term $next
    }
    return {}
}

# Collect scan flops by clock
set flops [dict create $core_clock {} $ring_clock {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [trace_back [$inst findITerm CLK]] kind source
    if {$kind ne "port" || ![dict exists $flops [$source getName]]} {
        error "scan: [$inst getName] is clocked by neither $core_clock nor $ring_clock"
    }
    dict lappend flops [$source getName] $inst
    dict set clock_of [$inst getName] [$source getName]
}

# First stage of a synchronizer: its data comes from a flop of the other clock or from a reset synchronizer's flop
proc first_stage {inst} {
    lassign [trace_back [$inst findITerm D]] kind source
    if {$kind ne "inst"} { return 0 }
    set driver [$source getInst]
    if {[$driver findITerm SETN] ne "NULL" || [$driver findITerm RESETN] ne "NULL"} { return 1 }
    set name [$driver getName]
    if {![dict exists $::clock_of $name]} { return 0 }
    expr {[dict get $::clock_of $name] ne [dict get $::clock_of [$inst getName]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a band west along its lower half and back east along its upper half
# Both ends of the chain then lie on the east side, near the scan pins.
proc serpentine {insts} {
    set by_y [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lmap item [lrange $by_y 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex $item 1] }]]
    set upper [lsort -integer -index 1 [lmap item [lrange $by_y $half end] { list [lindex $item 0] [lindex $item 1] }]]
    lmap item [concat $lower $upper] { lindex $item 0 }
}

# Never end a chain on a synchronizer's first stage
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer stages" }
    if {$index == $last} { return $chain }
    set keeper [lindex $chain $index]
    concat [lreplace $chain $index $index] [list $keeper]
}

# Wire one chain from scan_in[k] to scan_out[k]
proc stitch {index chain} {
    set block $::block
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no ports for chain $index" }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_out"]
            $output connect $previous
        }
    }

    # Hold scan_out at 0 while scan_mode is low
    # The chain ends on datapath flops, so the port would otherwise be unknown
    # after reset and toggle with the data in functional mode.
    set last [lindex $chain end]
    set hold [odb::dbInst_create $block [$::db findMaster $::scan_hold_cell] "scan_hold_$index"]
    $hold setLocation {*}[$last getLocation]
    $hold setPlacementStatus PLACED
    [$hold findITerm A] connect $previous
    [$hold findITerm B] connect $::scan_mode_net
    set previous [odb::dbNet_create $block "scan_held_$index"]
    [$hold findITerm Y] connect $previous

    # Find the tie cell behind the port and its buffers, then drive from the chain
    set net [$scan_out getNet]
    set sink ""
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {![llength $driver] || [lindex $driver 0] ne "inst"} break
        set input [passed_input [[lindex $driver 1] getInst]]
        if {$input eq ""} break
        set sink $input
        set net [$input getNet]
    }
    if {$net ne "NULL"} {
        lassign [net_driver $net] kind tie_term
        if {$kind ne "inst" || ![string match TIE* [[[$tie_term getInst] getMaster] getName]]} {
            error "scan: scan_out\[$index\] is not tied off before stitching"
        }
    }
    if {$sink eq ""} {
        $scan_out disconnect
        $scan_out connect $previous
    } else {
        $sink disconnect
        $sink connect $previous
    }

    # Remove the tie cell once nothing else reads it
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$tie_term getInst]
        odb::dbNet_destroy $net
    }
    puts "scan: chain $index on [dict get $::clock_of [[lindex $chain 0] getName]], [llength $chain] flops, ends at [$last getName], held by scan_mode"
}

# Split the core flops into bands of equal count, south to north
set core_flops [lsort -integer -index 2 [lmap inst [dict get $flops $core_clock] { list $inst {*}[centre $inst] }]]
set count [llength $core_flops]
if {$count < $core_chains} { error "scan: only $count flops on $core_clock" }
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * $count / $core_chains}]
    set last [expr {($band + 1) * $count / $core_chains - 1}]
    set members [lmap item [lrange $core_flops $first $last] { lindex $item 0 }]
    stitch $band [safe_end [serpentine $members]]
}

# One chain on the ring clock
if {![llength [dict get $flops $ring_clock]]} { error "scan: no flops on $ring_clock" }
stitch $core_chains [safe_end [serpentine [dict get $flops $ring_clock]]]
