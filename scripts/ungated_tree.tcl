# Core clock tree ahead of the root gates

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set_thread_count 2

proc fail {message} {
    puts "tree: FAIL: $message"
    exit 1
}

# Check the inputs
if {![info exists ::env(TREE_DEF)]} { fail "TREE_DEF names no layout" }
set def_file $::env(TREE_DEF)
set spef_file ""
if {[info exists ::env(TREE_SPEF)]} { set spef_file $::env(TREE_SPEF) }
set label $def_file
if {[info exists ::env(TREE_LABEL)]} { set label $::env(TREE_LABEL) }
foreach file [list $kit/tech.lef $kit/setRC.tcl $def_file {*}$spef_file] {
    if {![file exists $file]} { fail "$file is missing" }
}
if {[info exists ::env(TREE_PERIOD)]} { set ::env(DPD_CORE_PERIOD) $::env(TREE_PERIOD) }

# Read the kit and the layout
read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram7_64x28 fakeram_256x64 fakeram7_128x64}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "tree: $label: read $def_file"

# Read the SS corner and the functional constraints
set flavours {RVT LVT}
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        lappend flavours SLVT
        break
    }
}
foreach vt $flavours {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_sdc constraints/dpd_func.sdc
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "parasitics of $spef_file"
} else {
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]

# Read the constraints again against the standing tree
# The port budgets reference the register nearest the mean clock arrival,
# which needs propagated clocks. Timing once also builds the graph, without
# which reading a pin's arrival crashes.
read_sdc constraints/dpd_func.sdc
set_propagated_clock [all_clocks]
puts [format "tree: %s: core_clk period %.1f ps, %s, setup slack %.1f ps" $label \
    [get_property [get_clocks core_clk] period] $parasitics [worst_slack -max]]

# Routed length of a net in um, or 0 where it has no routing
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set total 0
    set last ""
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne ""} {
                incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {$total / double($::dbu)}]
}

# Half-perimeter of a net's pins in um
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}
}

# Latest rising clock arrival at a pin in ps
proc arrival {name} {
    set time [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} { fail "no clock arrives at $name" }
    return $time
}

# Lower left corner of a cell in um
proc location {inst} {
    lassign [$inst getLocation] x y
    format "(%.3f, %.3f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Walk the tree from the port to the first clock gates
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no core_clk port with a net" }
set root [$port getNet]
set buffers {}
set sinks {}
set level([$root getName]) 0
set queue [list $root]
while {[llength $queue]} {
    set next {}
    foreach net $queue {
        set net_name [$net getName]
        set loads($net_name) {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            set pin [$inst getName]/[[$term getMTerm] getName]
            if {[$master isBlock]} {
                set kind sram
            } elseif {[string match ICG* [$master getName]]} {
                set kind [expr {[[$term getMTerm] getName] eq "CLK" ? "gate" : "other"}]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] eq "NULL"} { fail "buffer [$inst getName] on the tree drives nothing" }
                set out_net [$output getNet]
                lappend buffers [list $inst $net_name [$out_net getName] [expr {$level($net_name) + 1}]]
                set level([$out_net getName]) [expr {$level($net_name) + 1}]
                lappend loads($net_name) [list buffer [$inst getName]]
                lappend next $out_net
                continue
            } elseif {[[$term getMTerm] getSigType] eq "CLOCK"} {
                set kind register
            } else {
                set kind other
            }
            lappend sinks [list $kind $pin $net_name $level($net_name)]
            lappend loads($net_name) [list $kind $pin]
        }
    }
    set queue $next
}
set gates [lsearch -all -inline -index 0 $sinks gate]
set registers [lsearch -all -inline -index 0 $sinks register]
set srams [lsearch -all -inline -index 0 $sinks sram]
set others [lsearch -all -inline -index 0 $sinks other]
if {![llength $gates]} { fail "core_clk reaches no clock gate in $def_file" }
if {![llength $buffers]} { fail "core_clk has no buffer ahead of its gates in $def_file" }

# Count the sinks below each buffer, deepest first
foreach net_name [array names loads] {
    set below($net_name) {gate 0 register 0 sram 0 other 0}
    foreach load $loads($net_name) {
        lassign $load kind name
        if {$kind ne "buffer"} { dict incr below($net_name) $kind }
    }
}
foreach entry [lreverse $buffers] {
    lassign $entry inst in_net out_net
    dict for {kind count} $below($out_net) { dict incr below($in_net) $kind $count }
}

# Report each buffer and the sinks of its branch
set wire_total 0.0
set half_total 0.0
set wire_ungated 0.0
set count_ungated 0
set count_mixed 0
set chains 0
set short_chains 0
set by_master {}
set by_level {}
foreach net_name [concat [list [$root getName]] [lmap entry $buffers { lindex $entry 2 }]] {
    set net [$block findNet $net_name]
    set routed($net_name) [routed_length $net]
    set half($net_name) [half_perimeter $net]
    set wire_total [expr {$wire_total + $routed($net_name)}]
    set half_total [expr {$half_total + $half($net_name)}]
}
puts "tree: $label: level buffer master location pins wire half-perimeter, then gates registers SRAMs below"
foreach entry $buffers {
    lassign $entry inst in_net out_net depth
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    dict incr by_level $depth
    set feeds $below($out_net)
    set note ""
    if {[dict get $feeds gate] == 0} {
        incr count_ungated
        set wire_ungated [expr {$wire_ungated + $routed($out_net)}]
        set note " ungated only"
    } elseif {[dict get $feeds register] + [dict get $feeds sram] > 0} {
        incr count_mixed
        set note " gates and ungated"
    }
    if {[llength $loads($in_net)] == 1 && $in_net ne [$root getName]} {
        incr chains
        if {$routed($in_net) < 1.0 && $half($in_net) < 1.0} { incr short_chains }
        append note ", single load of its driver ([format %.1f $half($in_net)] um)"
    }
    puts [format "tree: %s: L%d %s %s at %s %d pins %.1f um %.1f um, below %d %d %d%s" $label $depth \
        [$inst getName] $master [location $inst] [llength $loads($out_net)] $routed($out_net) $half($out_net) \
        [dict get $feeds gate] [dict get $feeds register] [dict get $feeds sram] $note]
}

# Summarize the part ahead of the gates
set depths [lmap entry $buffers { lindex $entry 3 }]
set levels [tcl::mathfunc::max {*}$depths]
puts [format "tree: %s: %d buffers ahead of the gates, %d levels, by level %s, by cell %s" $label \
    [llength $buffers] $levels [lsort -integer -stride 2 -index 0 $by_level] $by_master]
puts [format "tree: %s: %d buffers feed ungated sinks alone (%.1f um of their wire), %d feed gates and ungated sinks" \
    $label $count_ungated $wire_ungated $count_mixed]
puts [format "tree: %s: %d buffers are the single load of a buffer, %d of them within 1 um of it" \
    $label $chains $short_chains]
puts [format "tree: %s: wire ahead of the gates %.1f um routed, %.1f um half-perimeter, %d nets" \
    $label $wire_total $half_total [expr {[llength $buffers] + 1}]]
puts [format "tree: %s: sinks %d gates, %d ungated registers, %d SRAM clock pins, %d other pins" \
    $label [llength $gates] [llength $registers] [llength $srams] [llength $others]]
foreach sink $others {
    puts "tree: $label: other pin [lindex $sink 1] on [lindex $sink 2]"
}

# Count the registers behind a gate, through buffers and nested gates
proc gated_registers {gate} {
    set count 0
    set latest 0.0
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master]} {
                    if {[[$term getMTerm] getName] eq "CLK"} { lappend next [[$inst findITerm GCLK] getNet] }
                } elseif {[[$term getMTerm] getSigType] eq "CLOCK"} {
                    incr count
                    set latest [expr {max($latest, [arrival [$inst getName]/[[$term getMTerm] getName]])}]
                }
            }
        }
        set queue $next
    }
    return [list $count $latest]
}

# Report each gate with the buffers that serve it alone
foreach entry $buffers {
    lassign $entry inst in_net out_net
    set driver($out_net) [list $inst $in_net]
}
set own_total 0
foreach sink $gates {
    lassign $sink kind pin net_name depth
    set gate [$block findInst [file dirname $pin]]
    set own 0
    set net $net_name
    while {[info exists driver($net)] && $below($net) eq {gate 1 register 0 sram 0 other 0}} {
        incr own
        set net [lindex $driver($net) 1]
    }
    incr own_total $own
    lassign [gated_registers $gate] count latest
    set time [arrival $pin]
    puts [format "tree: %s: gate %s at %s L%d, clock %.1f ps, %d buffers serve it alone, %d registers behind it, the latest %.1f ps later" \
        $label [$gate getName] [location $gate] $depth $time $own $count [expr {$latest - $time}]]
}
puts "tree: $label: $own_total buffers serve a single gate alone"

# Report the leaves of the ungated sinks
set leaf_nets [lsort -unique [lmap sink [concat $registers $srams] { lindex $sink 2 }]]
foreach net_name $leaf_nets {
    set pins {}
    foreach sink [concat $registers $srams] {
        if {[lindex $sink 2] eq $net_name} { lappend pins [lindex $sink 1] }
    }
    set times [lmap pin $pins { arrival $pin }]
    puts [format "tree: %s: leaf %s L%d %d ungated pins (%s ...), %.1f um, clock %.1f to %.1f ps" $label $net_name \
        $level($net_name) [llength $pins] [lindex $pins 0] $half($net_name) \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set xs {}
set ys {}
foreach sink $registers {
    set inst [$block findInst [file dirname [lindex $sink 1]]]
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
    puts [format "tree: %s: register %s at %s on %s L%d" $label [$inst getName] [location $inst] \
        [lindex $sink 2] [lindex $sink 3]]
}
if {[llength $xs]} {
    puts [format "tree: %s: ungated sinks on %d leaves, registers at x %.1f to %.1f, y %.1f to %.1f um" $label \
        [llength $leaf_nets] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Time the gates against the ungated sinks
proc spread {label what pins} {
    if {![llength $pins]} { return }
    set times [lmap pin $pins { arrival $pin }]
    set mean [expr {[tcl::mathfunc::sum 0 {*}$times] / [llength $times]}]
    set depths [lmap pin $pins { set ::sink_level($pin) }]
    puts [format "tree: %s: insertion delay to %d %s %.1f to %.1f ps, mean %.1f ps, at levels %d to %d" \
        $label [llength $pins] $what [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    return $mean
}
proc tcl::mathfunc::sum {args} { tcl::mathop::+ {*}$args }
foreach sink $sinks { set sink_level([lindex $sink 1]) [lindex $sink 3] }
set gate_mean [spread $label "root gates (CLK)" [lmap sink $gates { lindex $sink 1 }]]
set register_mean [spread $label "ungated registers" [lmap sink $registers { lindex $sink 1 }]]
spread $label "SRAM clock pins ahead of the gates" [lmap sink $srams { lindex $sink 1 }]
set latest 0.0
set latest_pin ""
foreach pin [all_registers -clock core_clk -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6 && $time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
    }
}
puts [format "tree: %s: latest core_clk register or SRAM clock pin %.1f ps (%s)" $label $latest $latest_pin]
if {$register_mean ne ""} {
    puts [format "tree: %s: ungated registers lie %.1f ps behind the gates on average" $label \
        [expr {$register_mean - $gate_mean}]]
}
puts "tree: $label: done"
