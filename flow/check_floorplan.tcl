# Floorplan and scan check
#
# Usage: openroad -exit flow/check_floorplan.tcl
# with CHECK_DEF, CHECK_STAGE (floorplan or placed) and optionally KIT_DIR set.
# Utilization is held at the floorplan and the chains after placement. Exits 1
# on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} { error "check: CHECK_STAGE is floorplan or placed, not $stage" }
set failures 0
source flow/settings.tcl

proc check {ok message} {
    if {$ok} {
        puts "check: pass: $message"
    } else {
        puts "check: FAIL: $message"
        incr ::failures
    }
}

# Check the routing settings and the stack
set layers_text [read [set channel [open $kit/layers.tcl]]]
close $channel
set found_layers [regexp {set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)} $layers_text -> signal_low signal_high clock_low clock_high]
check $found_layers "routing layers are set in $kit/layers.tcl"
if {$found_layers} {
    check [expr {$signal_high eq "M7" && $clock_high eq "M7"}] "signal and clock routing stop at M7 ($signal_high, $clock_high)"
}

read_lef $kit/tech.lef
set tech [[ord::get_db] getTech]
set routing {}
set others {}
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "ROUTING"} { lappend routing [$layer getName] }
    if {$type eq "CUT"} { lappend others [$layer getName] }
}
check [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] "the technology has exactly M1 to M7 for routing ($routing)"
check [expr {[lsearch -regexp $others {^V[789]$}] < 0}] "no via layer above V6 ($others)"

foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Read the design
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set die_size [setting die_size {}]
if {[llength $die_size]} {
    lassign $die_size slot_width slot_height
    check [expr {abs($die_width - $slot_width) < 0.001 && abs($die_height - $slot_height) < 0.001}] [format "die %.3f x %.3f um, the slot's %.3f x %.3f um" $die_width $die_height $slot_width $slot_height]
}
set die_aspect [setting die_aspect {}]
if {[llength $die_aspect]} {
    lassign $die_aspect aspect_low aspect_high
    set die_area_max [setting die_area_max 0]
    check [expr {$die_width * $die_height <= $die_area_max}] [format "die %.3f x %.3f um, %.1f um2, at most %.0f um2" $die_width $die_height [expr {$die_width * $die_height}] $die_area_max]
    check [expr {$die_width / $die_height >= $aspect_low && $die_width / $die_height <= $aspect_high}] [format "die aspect %.4f, from %.2f to %.2f" [expr {$die_width / $die_height}] $aspect_low $aspect_high]
} else {
    check [expr {abs($core_width / $core_height - 1.4) <= 0.02}] [format "core %.2f x %.2f um, aspect %.3f, target 1.4" $core_width $core_height [expr {$core_width / $core_height}]]
}

# Measure utilization at the floorplan
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
    set utilization [expr {100 * $used / ($core_width * $core_height)}]
    set planned [setting floorplan_utilization 52]
    check [expr {abs($utilization - $planned) <= 1}] [format "utilization at the floorplan %.2f%%, target %.1f%%" $utilization $planned]
}
set x_scale [expr {$core_width / 162.5}]
set y_scale [expr {$core_height / 116.0}]
set tolerance 0.5
lassign [setting table_column [list [expr {30 * $x_scale}] [expr {45 * $x_scale}]]] table_left table_right
lassign [setting capture_span [list [expr {52 * $x_scale}] [expr {148 * $x_scale}]]] capture_left capture_right
lassign [setting result_span [list [expr {55 * $y_scale}] [expr {77 * $y_scale}]]] result_bottom result_top

proc box {inst} {
    set bbox [$inst getBBox]
    list [expr {[$bbox xMin] / $::dbu - $::core_left}] [expr {[$bbox yMin] / $::dbu - $::core_bottom}] \
        [expr {[$bbox xMax] / $::dbu - $::core_left}] [expr {[$bbox yMax] / $::dbu - $::core_bottom}]
}

# Check macro regions and orientation
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend macros [[$inst getMaster] getName] $inst }
}
set tables [expr {[dict exists $macros fakeram7_64x28] ? [dict get $macros fakeram7_64x28] : {}}]
set captures [expr {[dict exists $macros fakeram_256x64] ? [dict get $macros fakeram_256x64] : {}}]
set results [expr {[dict exists $macros fakeram7_128x64] ? [dict get $macros fakeram7_128x64] : {}}]
check [expr {[llength $tables] == 6 && [llength $captures] == 4 && [llength $results] == 1}] "6, 4 and 1 macros of the three kinds"

set column {}
foreach inst $tables {
    lassign [box $inst] left bottom right top
    lappend column [format %.3f $left]
    check [expr {[$inst getOrient] eq "R0"}] "gain table [$inst getName] is R0, pins west ([$inst getOrient])"
    check [expr {$left >= $table_left - $tolerance && $right <= $table_right + $tolerance}] \
        [format "gain table [$inst getName] lies in x %.1f to %.1f (at %.1f to %.1f)" $table_left $table_right $left $right]
}
check [expr {[llength [lsort -unique $column]] == 1}] "gain tables stand in one column"

set by_pair [dict create]
foreach inst $captures {
    lassign [box $inst] left bottom right top
    check [expr {abs($bottom) <= $tolerance}] [format "capture macro [$inst getName] stands on the south edge (y %.2f)" $bottom]
    check [expr {$left >= $capture_left - $tolerance && $right <= $capture_right + $tolerance}] \
        [format "capture macro [$inst getName] lies in x %.1f to %.1f (at %.1f to %.1f)" $capture_left $capture_right $left $right]
    dict lappend by_pair [expr {[string match *fb* [$inst getName]] ? "feedback" : "transmit"}] $inst
}
foreach pair {transmit feedback} {
    set members [expr {[dict exists $by_pair $pair] ? [dict get $by_pair $pair] : {}}]
    if {[llength $members] != 2} {
        check 0 "the $pair capture pair has two macros"
        continue
    }
    set members [lsort -real -command {apply {{a b} { expr {[lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1} }}} $members]
    lassign $members west east
    check [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] "the $pair pair faces inward, MY then R0 ([$west getOrient], [$east getOrient])"
    set channel [expr {[lindex [box $east] 0] - [lindex [box $west] 2]}]
    check [expr {abs($channel - 12) <= $tolerance}] [format "the $pair pair has a 12 um pin channel (%.2f)" $channel]
    if {$pair eq "feedback"} {
        set channel_left [expr {[lindex [box $west] 2] + $core_left}]
        set channel_right [expr {[lindex [box $east] 0] + $core_left}]
    }
}

foreach inst $results {
    lassign [box $inst] left bottom right top
    check [expr {[$inst getOrient] eq "R0"}] "correlation memory is R0, pins west ([$inst getOrient])"
    check [expr {abs($right - $core_width) <= $tolerance}] [format "correlation memory stands on the east edge (x %.2f of %.2f)" $right $core_width]
    check [expr {$bottom >= $result_bottom - $tolerance && $top <= $result_top + $tolerance}] \
        [format "correlation memory lies in y %.1f to %.1f (at %.1f to %.1f)" $result_bottom $result_top $bottom $top]
}

# Check that the rows hold well taps
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
check [expr {$taps > 0}] "the rows hold well taps and end caps ($taps)"

# Check that no cell stands in a macro's halo
set halo 1.0
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] left bottom right top
    foreach macro [concat $tables $captures $results] {
        lassign [box $macro] macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $halo && $left < $macro_right + $halo && $top > $macro_bottom - $halo && $bottom < $macro_top + $halo} {
            incr intruders
            if {$intruders <= 3} { puts "check: [$inst getName] stands within $halo um of [$macro getName]" }
        }
    }
}
check [expr {$intruders == 0}] "no cell within $halo um of a macro ($intruders found)"

# Check pin sides
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
proc pin_side {bterm} {
    set found ""
    foreach pin [$bterm getBPins] {
        set bbox [$pin getBBox]
        if {[$bbox xMin] == $::die_left} { set found left }
        if {[$bbox xMax] == $::die_right} { set found right }
        if {[$bbox yMin] == $::die_bottom} { set found bottom }
        if {[$bbox yMax] == $::die_top} { set found top }
    }
    return $found
}
set sides {tx_* left fb_in_* bottom ring_* top core_clk top core_rst_n top ring_clk top ring_rst_n top scan_* right}
set misplaced {}
set channel_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected eq ""} {
        lappend misplaced "$name (no planned side)"
        continue
    }
    set side [pin_side $bterm]
    if {$side ne $expected} { lappend misplaced "$name ($side, not $expected)" }
    if {[string match fb_in_* $name] && [info exists channel_left]} {
        set bbox [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
        if {$x < $channel_left || $x > $channel_right} { lappend channel_misses $name }
    }
}
check [expr {![llength $misplaced]}] "every pin is on its planned edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"
check [expr {![llength $channel_misses]}] "feedback pins lie in the feedback channel[expr {[llength $channel_misses] ? ": [lrange $channel_misses 0 5]" : ""}]"

# Check the pins against the released abstract where the level names one
set pin_frame [setting pin_frame {}]
if {$pin_frame ne ""} {
    set channel [open $pin_frame]
    set text [read $channel]
    close $channel
    set moved {}
    set framed 0
    foreach {match name layer left bottom right top} [regexp -all -inline \
            {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text] {
        incr framed
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend moved "$name (missing)"
            continue
        }
        set pin [lindex [$bterm getBPins] 0]
        set box [$pin getBBox]
        set here [list [[[lindex [$pin getBoxes] 0] getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set there [list $layer {*}[lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]]
        if {$here ne $there} { lappend moved "$name ($here, not $there)" }
    }
    check [expr {$framed > 0 && ![llength $moved]}] "$framed signal pins stand where $pin_frame has them[expr {[llength $moved] ? ": [lrange $moved 0 3]" : ""}]"

    # Read the abstract's M7 supply rectangles
    set supply_rects {}
    set supply_uses {}
    set unparsed {}
    set pin ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^PIN (\S+)$} $line -> name]} {
            set pin $name
            set use ""
            set layer ""
            continue
        }
        if {$pin eq ""} continue
        if {$line eq "END $pin"} {
            set pin ""
            continue
        }
        if {[regexp {^USE (\S+) ;$} $line -> use]} continue
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
        if {$use ni {POWER GROUND} || $layer ne "M7" || ![regexp {^(RECT|POLYGON)\M} $line]} continue
        set numeric [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> left bottom right top]
        if {$numeric} {
            foreach value [list $left $bottom $right $top] {
                if {![string is double -strict $value]} { set numeric 0 }
            }
        }
        if {!$numeric} {
            lappend unparsed "$pin: $line"
            continue
        }
        lassign [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }] left bottom right top
        lappend supply_rects [list $pin [expr {$left + $die_left}] [expr {$bottom + $die_bottom}] [expr {$right + $die_left}] [expr {$top + $die_bottom}]]
        lappend supply_uses $use
    }

    # Gather the layout's M7 supply straps by net
    set straps [dict create]
    foreach net_name [lsort -unique [lmap rect $supply_rects { lindex $rect 0 }]] {
        dict set straps $net_name {}
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Check that each 1.x strap stands at its x and width over at least its y span
    # Straps between the 1.x straps are allowed, so the abstract's pins need only
    # be a subset. Segments of one strap at the same x count together.
    proc microns {value} { format %.3f [expr {$value / $::dbu}] }
    set missing {}
    foreach rect $supply_rects {
        lassign $rect net_name left bottom right top
        set spans {}
        set nearest {}
        set nearest_distance {}
        foreach strap [dict get $straps $net_name] {
            lassign $strap strap_left strap_bottom strap_right strap_top
            if {$strap_left == $left && $strap_right == $right} { lappend spans [list $strap_bottom $strap_top] }
            set distance [expr {abs(($strap_left + $strap_right) - ($left + $right))}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest $strap
                set nearest_distance $distance
            }
        }
        set reach $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span span_bottom span_top
            if {$span_bottom > $reach} break
            if {$span_top > $reach} { set reach $span_top }
        }
        if {$reach >= $top} continue
        set wanted "$net_name x [microns $left] to [microns $right] y [microns $bottom] to [microns $top]"
        if {[llength $nearest]} {
            lassign $nearest strap_left strap_bottom strap_right strap_top
            lappend missing "$wanted (nearest x [microns $strap_left] to [microns $strap_right] y [microns $strap_bottom] to [microns $strap_top])"
        } elseif {[$block findNet $net_name] eq "NULL"} {
            lappend missing "$wanted (no net $net_name)"
        } else {
            lappend missing "$wanted (no M7 strap of $net_name)"
        }
    }
    set straps_framed [llength $supply_rects]
    set supply_problems {}
    foreach use {POWER GROUND} {
        if {$use ni $supply_uses} { lappend supply_problems "no M7 rectangle of a USE $use pin in $pin_frame" }
    }
    if {[llength $unparsed]} { lappend supply_problems "[llength $unparsed] unparsed lines in $pin_frame, first '[lindex $unparsed 0]'" }
    if {[llength $missing]} {
        set supply_text "[expr {$straps_framed - [llength $missing]}] of $straps_framed supply straps stand where $pin_frame has them"
        lappend supply_problems {*}[lrange $missing 0 3]
        if {[llength $missing] > 4} { lappend supply_problems "and [expr {[llength $missing] - 4}] more" }
    } else {
        set supply_text "$straps_framed supply straps stand where $pin_frame has them"
    }
    check [expr {![llength $supply_problems]}] "$supply_text[expr {[llength $supply_problems] ? ": $supply_problems" : ""}]"
}

if {$stage eq "floorplan"} {
    if {$failures} {
        puts "check: $failures checks failed"
        exit 1
    }
    puts "check: all passed"
    exit 0
}

# Trace the scan chains
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}
proc is_passing {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc clock_port {term} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set term [$inst findITerm CLK]
        } elseif {[is_passing $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set term $input }
            }
        } else {
            return ""
        }
    }
    return ""
}

# Next scan inputs reached from a net through buffers, inverters and the gate that holds scan_out
proc scan_loads {net} {
    set found {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} { lappend found $inst; continue }
            set held [expr {[string match scan_hold_* [$inst getName]] && [[$term getMTerm] getName] eq "A"}]
            if {[is_passing $inst] || $held} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    list $found $ports
}

# Count the scan flops, leaving out the spare flops, which stay off the chains
set on_chain [dict create]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_c* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}
set core_lengths {}
for {set index 0} {$index < 8} {incr index} {
    set expected_clock [expr {$index < 7 ? "core_clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        check 0 "chain $index starts at scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set ended ""
    set last ""
    while {$length <= $scan_flops} {
        lassign [scan_loads $net] loads ports
        if {"scan_out\[$index\]" in $ports} { set ended "scan_out\[$index\]"; break }
        if {[llength $loads] != 1} { set ended "[llength $loads] scan inputs"; break }
        set last [lindex $loads 0]
        if {[dict exists $on_chain [$last getName]]} break
        dict set on_chain [$last getName] $index
        lappend clocks [clock_port [$last findITerm CLK]]
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$index < 7} { lappend core_lengths $length }
    check [expr {$ended eq "scan_out\[$index\]"}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($length flops, ends at '$ended')"
    check [expr {$length > 0 && [lsort -unique $clocks] eq $expected_clock}] "chain $index is clocked by $expected_clock alone ([lsort -unique $clocks])"
    if {$last ne ""} {
        set source [driver_of [[$last findITerm D] getNet]]
        set first_stage 0
        if {$source ne "" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
            set first_stage [expr {[clock_port [[$source getInst] findITerm CLK]] ne $expected_clock}]
        }
        check [expr {!$first_stage}] "chain $index does not end on a synchronizer's first stage ([$last getName])"
    }
}
# Hold the core chains to the level's balance
# The 1.1 ECO lengthened three chains of the 1.x layouts, so only a level
# that sets a spread is held to it.
set core_lengths [lsort -integer $core_lengths]
set chain_spread [setting chain_spread {}]
set spread_text "core chains of [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
if {[llength $chain_spread]} {
    check [expr {[lindex $core_lengths end] - [lindex $core_lengths 0] <= $chain_spread}] "$spread_text, within $chain_spread of each other"
} else {
    puts "check: $spread_text"
}
set chained_spares [llength [lsearch -all [dict keys $on_chain] spare_c*]]
check [expr {[dict size $on_chain] - $chained_spares == $scan_flops}] "every scan flop is on a chain ([expr {[dict size $on_chain] - $chained_spares}] of $scan_flops)"
check [expr {!$chained_spares}] "no spare flop is on a chain ($chained_spares of $spare_flops)"

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all passed"
