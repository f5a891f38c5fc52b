# Procedures of the release 1.1 ECO

# Read a flat gate netlist into ports and cells
# Returns a dict with ports (name to direction and bit range) and cells
# (a list of master, name and pin-to-net pairs).
proc read_gate_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text
    set ports [dict create]
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq "" || [regexp {^(module|wire|endmodule)\M} $statement]} continue
        if {[regexp {^(input|output) (?:\[(\d+):(\d+)\] )?(.*)$} $statement -> direction msb lsb names]} {
            foreach name [split $names ","] {
                dict set ports [string trim $name] [list $direction $msb $lsb]
            }
            continue
        }
        if {[regexp {^assign } $statement]} { error "eco1: the patch netlist holds an assign: $statement" }
        if {![regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master name body]} {
            error "eco1: can't read the patch netlist at: $statement"
        }
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
            lappend pins $pin [string trimleft $net "\\"]
        }
        lappend cells [list $master [string trimleft $name "\\"] $pins]
    }
    dict create ports $ports cells $cells
}

# Escape the brackets of a name as the database keeps them
proc database_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Driver of a net: an instance pin, an input port, or nothing
proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {point} {
    format "(%.2f, %.2f)" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]
}

# Net from its driver that is closest to a point
proc nearest_net {nets point} {
    set best ""
    set best_distance ""
    foreach net $nets {
        set driver [driver_term $net]
        if {$driver eq ""} continue
        set span [distance [inst_centre [$driver getInst]] $point]
        if {$best eq "" || $span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    if {$best eq ""} { error "eco1: no candidate net near [microns $point]" }
    return $best
}

# Nets of a buffer tree from its root, with the count of inversions on the way
proc buffer_tree {root} {
    set found {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set next {}
        foreach item $queue {
            lassign $item net inversions
            lappend found $net $inversions
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|INV|HB)} $master]} continue
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} continue
                lappend next [list [$output getNet] [expr {$inversions ^ [string match INV* $master]}]]
            }
        }
        set queue $next
    }
    return $found
}

# Nets of a buffer tree that feed a given pin of some cell other than a buffer
proc tree_nets_feeding {root pin_name} {
    set nets {}
    foreach {net inversions} [buffer_tree $root] {
        if {$inversions} continue
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq $pin_name && ![regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Leaf nets of a clock: nets of its tree that drive only register clock pins
# Some nets named clknet_leaf_* feed clock gates and buffers, and a register
# there would delay a whole gated tree.
proc clock_leaves {suffix} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match "clknet_leaf_*_$suffix" [$net getName]]} continue
        set registers 0
        set others 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            if {[regexp {^(SDFH|DFF)} [[[$term getInst] getMaster] getName]]} { incr registers } else { incr others }
        }
        if {$registers && !$others} { lappend leaves $net }
    }
    if {![llength $leaves]} { error "eco1: no leaf nets of $suffix" }
    return $leaves
}

# Move every load of one net onto another and remove the first
proc move_loads {from to} {
    foreach term [$from getITerms] {
        $term disconnect
        $term connect $to
    }
    odb::dbNet_destroy $from
}

# Scan chain and position of each flop, traced from scan_in[k]
proc chain_members {chains} {
    set block [ord::get_db_block]
    set members [dict create]
    for {set index 0} {$index < $chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set position 0
        while 1 {
            set flops [lsearch -all -inline -index 0 [scan_loads $net] flop]
            if {[llength $flops] != 1} break
            set flop [lindex $flops 0 1]
            dict set members [$flop getName] [list $index $position]
            incr position
            set net [[$flop findITerm QN] getNet]
        }
    }
    return $members
}

# Place new cells where their nets pull them
# Each pass moves a cell to the mean of the centres of the nets it is on, each
# centre taken over the other cells of the net. Released cells stay where they
# are and anchor the others. Nets wider than the limit do not pull.
proc pull_into_place {cells passes {widest 40}} {
    set is_new [dict create]
    foreach inst $cells { dict set is_new $inst 1 }
    set position [dict create]
    set anchors {}
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {![dict exists $is_new $other_inst]} { lappend anchors [inst_centre $other_inst] }
            }
        }
    }
    if {![llength $anchors]} { error "eco1: the new cells touch no released cell" }
    set sum_x 0
    set sum_y 0
    foreach point $anchors {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set start [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
    foreach inst $cells { dict set position $inst $start }

    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $cells {
            set total_x 0.0
            set total_y 0.0
            set pulls 0
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} continue
                set net_x 0.0
                set net_y 0.0
                set others 0
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[dict exists $is_new $other_inst]} {
                        lassign [dict get $position $other_inst] x y
                    } else {
                        lassign [inst_centre $other_inst] x y
                    }
                    set net_x [expr {$net_x + $x}]
                    set net_y [expr {$net_y + $y}]
                    incr others
                }
                if {!$others} continue
                set total_x [expr {$total_x + $net_x / $others}]
                set total_y [expr {$total_y + $net_y / $others}]
                incr pulls
            }
            if {$pulls} { dict set position $inst [list [expr {round($total_x / $pulls)}] [expr {round($total_y / $pulls)}]] }
        }
    }
    foreach inst $cells {
        lassign [dict get $position $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Wire signature of every routed net
proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set signatures [$net getName] [list [$wire getLength] [$wire count] [$wire length] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $signatures
}

# Names of the cells and nets that the ECO added or touched, kept in the database
proc remember_names {key names} {
    set block [ord::get_db_block]
    set old [odb::dbStringProperty_find $block $key]
    if {$old ne "NULL"} { odb::dbProperty_destroy $old }
    odb::dbStringProperty_create $block $key [join $names "\n"]
}

proc recalled_names {key} {
    set property [odb::dbStringProperty_find [ord::get_db_block] $key]
    if {$property eq "NULL"} { error "eco1: the database holds no $key" }
    split [$property getValue] "\n"
}

# Keep only the nets of a SPEF file that the ECO left untouched
proc filter_spef {source target touched} {
    # Compare names without escapes, which the file and the database place differently
    set skip [dict create]
    foreach name $touched { dict set skip [string map {\\ ""} $name] 1 }
    set input [open $source]
    set output [open $target w]
    set names [dict create]
    set keep 1
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[string match "\*D_NET *" $line]} {
            set token [lindex [split $line " "] 1]
            set name [expr {[dict exists $names $token] ? [dict get $names $token] : $token}]
            set name [string map {\\ ""} $name]
            set keep [expr {![dict exists $skip $name]}]
            if {!$keep} { incr dropped }
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names "*$index" $name
        }
        if {$keep} { puts $output $line }
        if {!$keep && $line eq "*END"} { set keep 1 }
    }
    close $input
    close $output
    return $dropped
}
