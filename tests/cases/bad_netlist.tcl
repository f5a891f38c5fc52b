# Broken scan and reset for the netlist checks
#
# Usage: openroad -exit tests/cases/bad_netlist.tcl, with BAD_SOURCE_DEF,
# BAD_CASE (scan, xprop, power or scan_hold) and BAD_DEF set.
# scan: the first flop of chain 3 gets its scan enable tied low, so the chain
# still traces but captures functional data while it shifts.
# xprop: the register behind tx_out_valid feeds its own output back to its
# data input, so it keeps the X that it starts with through any reset.
# power: every clock gate has its enable tied high, so no clock stops in idle.
# scan_hold: the gate that holds scan_out[5] at 0 in functional mode has its
# scan_mode input tied high, so the chain's last flop reaches the port.

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set bad_case $::env(BAD_CASE)
set bad_def $::env(BAD_DEF)

read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BAD_SOURCE_DEF)
set block [ord::get_db_block]

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    error "bad case: net [$net getName] has no cell driver"
}

switch $bad_case {
    scan {
        # Tie the scan enable of the first flop of chain 3 low
        set tie ""
        foreach inst [$block getInsts] {
            if {[string match TIELO* [[$inst getMaster] getName]]} {
                set tie [[$inst findITerm L] getNet]
                if {$tie ne "NULL"} break
            }
        }
        if {$tie eq "" || $tie eq "NULL"} { error "bad case: no tie-low net" }
        set flop ""
        set net [[$block findBTerm "scan_in\[3\]"] getNet]
        for {set depth 0} {$depth < 16 && $flop eq ""} {incr depth} {
            set next ""
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} { set flop $inst }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$term isInputSignal]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            if {$next eq ""} break
            set net $next
        }
        if {$flop eq ""} { error "bad case: scan_in\[3\] reaches no flop" }
        set enable [$flop findITerm SE]
        $enable disconnect
        $enable connect $tie
        puts "bad case: [$flop getName] has SE on [$tie getName]"
    }
    xprop {
        # Feed the register behind tx_out_valid back on itself
        set term [driver_term [[$block findBTerm tx_out_valid] getNet]]
        while {![string match SDF* [[[$term getInst] getMaster] getName]]} {
            set inst [$term getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                error "bad case: tx_out_valid comes from [$inst getName], not a register"
            }
            set term [driver_term [[$inst findITerm A] getNet]]
        }
        set flop [$term getInst]
        set data [$flop findITerm D]
        $data disconnect
        $data connect [$term getNet]
        puts "bad case: [$flop getName] holds its own output"
    }
    power {
        # Tie every clock gate's enable high
        set tie ""
        foreach inst [$block getInsts] {
            if {[string match TIEHI* [[$inst getMaster] getName]]} {
                set tie [[$inst findITerm H] getNet]
                if {$tie ne "NULL"} break
            }
        }
        if {$tie eq "" || $tie eq "NULL"} { error "bad case: no tie-high net" }
        set gates 0
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set enable [$inst findITerm ENA]
            $enable disconnect
            $enable connect $tie
            incr gates
        }
        if {$gates == 0} { error "bad case: no clock gate" }
        puts "bad case: $gates clock gates always enabled"
    }
    scan_hold {
        # Tie the hold gate of chain 5 open
        set tie ""
        foreach inst [$block getInsts] {
            if {[string match TIEHI* [[$inst getMaster] getName]]} {
                set tie [[$inst findITerm H] getNet]
                if {$tie ne "NULL"} break
            }
        }
        if {$tie eq "" || $tie eq "NULL"} { error "bad case: no tie-high net" }
        set gate [$block findInst scan_hold_5]
        if {$gate eq "NULL"} { error "bad case: no scan_hold_5" }
        set mode [$gate findITerm B]
        $mode disconnect
        $mode connect $tie
        puts "bad case: scan_hold_5 has B on [$tie getName]"
    }
    default {
        error "bad case: BAD_CASE is scan, xprop, power or scan_hold, not $bad_case"
    }
}

# Write the DEF under a first line that names this script
file mkdir [file dirname $bad_def]
write_def $bad_def.tmp
set input [open $bad_def.tmp]
set output [open $bad_def w]
puts $output "# Generated by tests/cases/bad_netlist.tcl (BAD_CASE=$bad_case); do not edit"
fcopy $input $output
close $input
close $output
file delete $bad_def.tmp
puts "bad case: written to $bad_def"
