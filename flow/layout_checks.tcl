# Checks after the clock tree

# Follow a net through buffers and inverters to the scan inputs and outputs it feeds
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    for {set depth 0} {$depth < 32 && [llength $queue]} {incr depth} {
        set next {}
        foreach current $queue {
            foreach term [$current getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } elseif {[[$term getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[string match scan_hold_* [$inst getName]] && [[$term getMTerm] getName] eq "A"} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                }
            }
            foreach port [$current getBTerms] {
                if {[string match scan_out* [$port getName]]} { lappend found [list port $port] }
            }
        }
        set queue $next
    }
    return $found
}

# Trace every chain from scan_in[k] to scan_out[k]
# Each flop output must reach exactly one scan input or the chain's own port.
# Spare flops stay off the chains, so they are left out of the count.
proc check_chains {chains} {
    set block [ord::get_db_block]
    set scan_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_c* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    set total 0
    for {set index 0} {$index < $chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        while 1 {
            set loads [scan_loads $net]
            set ends [lsearch -all -inline -index 0 $loads port]
            set flops [lsearch -all -inline -index 0 $loads flop]
            if {[llength $ends] == 1 && [[lindex $ends 0 1] getName] eq "scan_out\[$index\]" && ![llength $flops]} break
            if {[llength $flops] != 1 || [llength $ends]} {
                error "scan: chain $index breaks after $length flops"
            }
            incr length
            if {$length > $scan_flops} { error "scan: chain $index loops" }
            if {[string match spare_c* [[lindex $flops 0 1] getName]]} { error "scan: spare [[lindex $flops 0 1] getName] stands in chain $index" }
            set net [[[lindex $flops 0 1] findITerm QN] getNet]
        }
        puts "scan: chain $index holds $length flops"
        incr total $length
    }
    if {$total != $scan_flops} { error "scan: chains hold $total of $scan_flops scan flops" }
    puts "scan: $chains chains intact, $total flops[expr {$spare_flops ? ", $spare_flops spare flops outside them" : ""}]"
}

# Registers at the ports of a clock
proc port_registers {inputs outputs} {
    set clock_pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set inst [$pin instance]
        foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] { lappend clock_pins [get_full_name $clock_pin] }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin direction] ne "input"} continue
        if {![get_property $pin is_clock]} continue
        lappend clock_pins [get_full_name $pin]
    }
    lsort -unique $clock_pins
}

# Report the spread of the port registers around the clock's mean arrival
proc report_port_skew {clock inputs outputs limit} {
    set arrivals [::clock_arrival::sinks $clock]
    set names [port_registers $inputs $outputs]
    set worst 0.0
    dict for {corner pins} $arrivals {
        set mean [::clock_arrival::mean $pins]
        set by_name {}
        dict for {pin time} $pins { dict set by_name [get_full_name $pin] $time }
        set corner_worst 0.0
        set corner_pin ""
        set counted 0
        foreach name $names {
            if {![dict exists $by_name $name]} continue
            incr counted
            set offset [expr {abs([dict get $by_name $name] - $mean)}]
            if {$offset > $corner_worst} {
                set corner_worst $offset
                set corner_pin $name
            }
        }
        puts [format "clock: %s %s mean %.1f ps, %d port registers, worst %.1f ps off (%s)" \
            $clock $corner $mean $counted $corner_worst $corner_pin]
        set worst [expr {max($worst, $corner_worst)}]
    }
    if {$worst > $limit} { puts "clock: port registers of $clock lie [format %.1f $worst] ps from the mean, over $limit ps" }
    return $worst
}

# Report the slowest clock edge at a register clock pin
proc report_clock_pin_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock: slowest register clock edge %.1f ps at %s" $worst $worst_pin]
    return $worst
}

# Report the tree that feeds scan_en
proc report_scan_enable_tree {} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    set level 0
    set queue [list $net]
    set widest 0
    set buffers 0
    while {[llength $queue]} {
        set next {}
        foreach current $queue {
            set widest [expr {max($widest, [llength [$current getITerms]])}]
            foreach term [$current getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set queue $next
        incr level
    }
    puts "scan: scan_en tree of $buffers buffers, $level levels, widest net $widest pins"
}

# Count the markers in a router report
proc drc_markers {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Report instances by kind
proc report_instance_counts {} {
    set counts [dict create total 0 fill 0 tap 0 macro 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        dict incr counts total
        if {[$master isBlock]} {
            dict incr counts macro
        } elseif {[string match FILLER* [$master getName]]} {
            dict incr counts fill
        } elseif {[string match TAPCELL* [$master getName]]} {
            dict incr counts tap
        }
    }
    set cells [expr {[dict get $counts total] - [dict get $counts fill]}]
    puts "flow: $cells instances without fill ([dict get $counts tap] taps, [dict get $counts macro] macros), [dict get $counts fill] fillers"
}

# Latest clock arrival at a pin over the corners
proc clock_latest {pin} {
    set latest ""
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
        if {[regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} {
            if {$latest eq "" || $late > $latest} { set latest $late }
        }
    }
    return $latest
}

# Report each root clock gate against the flops of its subtree
proc report_root_gates {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $names {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} { error "clock: no root gate $name" }
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        set queue [list [[$gate findITerm GCLK] getNet]]
        while {[llength $queue]} {
            set next {}
            foreach net $queue {
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} continue
                    set inst [$term getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(BUF|ICG)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                        }
                    } else {
                        lassign [$inst getLocation] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
            }
            set queue $next
        }
        lassign [$gate getLocation] x y
        set arrival [clock_latest [get_pins $name/CLK]]
        puts [format "clock: %s at (%.1f, %.1f) roots %d sinks centred at (%.1f, %.1f), clock at its pin %s ps" \
            $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count \
            [expr {$sum_x / max($count, 1) / $dbu}] [expr {$sum_y / max($count, 1) / $dbu}] $arrival]
    }
}
