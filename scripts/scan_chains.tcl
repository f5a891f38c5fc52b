# Scan chain trace

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set def_file $::env(CHECK_DEF)
set chain_file $::env(CHAIN_FILE)
set_thread_count 3

proc fail {message} {
    puts "scan: FAIL: $message"
    exit 1
}

# Read the stack, cells and design
foreach file [list $kit/tech.lef $def_file] {
    if {![file exists $file]} { fail "$file is missing" }
}
read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
puts "scan: reading $def_file"
read_def $def_file
set block [ord::get_db_block]

# Find the one driver of a net
proc driver_of {net} {
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend drivers [list inst $term] }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { lappend drivers [list port $term] }
    }
    if {[llength $drivers] != 1} { fail "net [$net getName] has [llength $drivers] drivers" }
    lindex $drivers 0
}

# Single signal input of a cell
proc only_input {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
    }
    if {[llength $inputs] != 1} { fail "[$inst getName] has [llength $inputs] inputs where one was expected" }
    lindex $inputs 0
}

# Clock port behind a clock pin, remembered for each net on the way
# Buffers, inverters and clock gates pass the clock, and nothing else may.
set clock_of_net [dict create]
proc clock_port {term} {
    set seen {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        set key [$net getName]
        if {[dict exists $::clock_of_net $key]} {
            set port [dict get $::clock_of_net $key]
            foreach name $seen { dict set ::clock_of_net $name $port }
            return $port
        }
        lappend seen $key
        lassign [driver_of $net] kind source
        if {$kind eq "port"} {
            foreach name $seen { dict set ::clock_of_net $name [$source getName] }
            return [$source getName]
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set term [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set term [only_input $inst]
        } else {
            return ""
        }
    }
    return ""
}

# Input port behind a net, through buffers
proc mode_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} { return [$source getName] }
        set inst [$source getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[only_input $inst] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Every scan flop of the design
# Spare flops (spare_c*) have their clock on a tie-low cell and stay off the chains.
set scan_flops {}
set spare_flops {}
set other_registers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master] && [string match spare_c* [$inst getName]]} {
        lappend spare_flops [$inst getName]
    } elseif {[regexp {^SDF[HL]} $master]} {
        lappend scan_flops [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        lappend other_registers "[$inst getName] ($master)"
    }
}
puts "scan: [llength $scan_flops] scan flops, [llength $spare_flops] spare flops, [llength $other_registers] other registers"
foreach register $other_registers {
    puts "scan: not on a chain by design: $register"
}

# Trace each chain back from scan_out[k] to scan_in[k]
# Inversions count every flop, since SDFH gives only QN, and every inverter
# on the way.
set scan_out_bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { lappend scan_out_bits $index }
}
set scan_out_bits [lsort -integer $scan_out_bits]
if {![llength $scan_out_bits]} { fail "the design has no scan_out port" }

set on_chain [dict create]
set channel [open $chain_file w]
foreach index $scan_out_bits {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {$net eq "NULL"} { fail "scan_out\[$index\] is not connected" }
    set flops {}
    set inversions 0
    set buffers 0
    set held 0
    set clocks {}
    while 1 {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} {
            if {[$source getName] ne "scan_in\[$index\]"} { fail "chain $index starts at port [$source getName]" }
            break
        }
        set inst [$source getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]} $master]} {
            if {[[$source getMTerm] getName] ne "QN"} { fail "chain $index leaves $name by [[$source getMTerm] getName]" }
            if {[dict exists $on_chain $name]} { fail "$name is on chain $index and chain [dict get $on_chain $name]" }
            dict set on_chain $name $index
            lappend flops $name
            incr inversions
            set clock [clock_port [$inst findITerm CLK]]
            if {$clock eq ""} { fail "the clock of $name comes from no port" }
            if {$clock ni $clocks} { lappend clocks $clock }
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            incr buffers
            set net [[only_input $inst] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr buffers
            incr inversions
            set net [[only_input $inst] getNet]
        } elseif {[regexp {^AND2} $master] && ![llength $flops] && !$held} {
            set mode_net [[$inst findITerm B] getNet]
            if {$mode_net eq "NULL" || [mode_port $mode_net] ne "scan_mode"} {
                fail "chain $index ends at $name, whose other input is not scan_mode"
            }
            set held 1
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain $index passes through $name ($master)"
        }
        if {$net eq "NULL"} { fail "chain $index is open before $name" }
    }
    if {[llength $clocks] != 1} { fail "chain $index has [llength $flops] flops on clocks {$clocks}" }
    if {!$held} { fail "scan_out\[$index\] is not held by scan_mode" }
    set length [llength $flops]
    puts "scan: chain $index on [lindex $clocks 0], $length flops, $buffers buffers and inverters, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    puts "scan:   from [lindex $flops end] to [lindex $flops 0]"
    puts $channel "chain $index clock [lindex $clocks 0] length $length invert [expr {$inversions % 2}]"
}
close $channel

# Every scan flop must sit on a chain
set loose 0
foreach name $scan_flops {
    if {![dict exists $on_chain $name]} {
        if {$loose < 10} { puts "scan: not on any chain: $name" }
        incr loose
    }
}
if {$loose} { fail "$loose scan flops are on no chain" }
foreach name $spare_flops {
    if {[dict exists $on_chain $name]} { fail "spare flop $name is on chain [dict get $on_chain $name]" }
}
puts "scan: [dict size $on_chain] flops on [llength $scan_out_bits] chains, written to $chain_file"
