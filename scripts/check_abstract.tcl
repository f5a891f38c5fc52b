# Abstract of the block in a parent with two copies

set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} { set views_dir $::env(VIEWS_DIR) }
set kit $views_dir/kit
set abstract $views_dir/dpd.lef
if {[info exists ::env(CHECK_LEF)]} { set abstract $::env(CHECK_LEF) }
set failures 0
set passes 0

proc fail {message} {
    puts "abstract: FAIL: $message"
    exit 1
}

proc check {ok message} {
    if {$ok} {
        incr ::passes
    } else {
        puts "abstract: FAIL: $message"
        incr ::failures
    }
}

foreach file [list $kit/tech.lef $kit/make_tracks.tcl $abstract] {
    if {![file exists $file]} { fail "$file is missing" }
}

# Hold every layer that the abstract names to the seven-layer stack
read_lef $kit/tech.lef
set tech [[ord::get_db] getTech]
set channel [open $abstract]
set text [read $channel]
close $channel
foreach {line name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {
    set layer [$tech findLayer $name]
    check [expr {$layer ne "NULL"}] "the abstract names $name, which the seven-layer stack lacks"
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
        set level [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : [[$layer getLowerLayer] getRoutingLevel]}]
        check [expr {$level <= 7}] "the abstract has shapes on $name, above M7"
    }
}
puts "abstract: every layer of $abstract is in the seven-layer stack"

read_lef $abstract
set master [[ord::get_db] findMaster dpd]
if {$master eq "NULL"} { fail "$abstract holds no macro dpd" }
set dbu [$tech getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "abstract: dpd is %.3f x %.3f um, class %s" $width $height [$master getType]]
check [expr {[$master getType] eq "BLOCK"}] "dpd is of class [$master getType], not BLOCK"

# Check the obstructions
set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend obstructed [$layer getName]
    }
}
foreach level {1 2 3 4 5 6 7} {
    check [expr {"M$level" in $obstructed}] "M$level is not obstructed over the whole outline"
}
puts "abstract: obstructed over the whole outline: [lsort -unique $obstructed]"

# Read the parent's track grid of the pin layers
set tracks [dict create]
set channel [open $kit/make_tracks.tcl]
foreach line [split [read $channel] "\n"] {
    if {[regexp {make_tracks (M[45]) -x_offset ([0-9.]+) -x_pitch ([0-9.]+) -y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $line -> layer x_offset x_pitch y_offset y_pitch]} {
        dict set tracks $layer [list $x_offset $x_pitch $y_offset $y_pitch]
    }
}
close $channel
if {[dict size $tracks] != 2} { fail "no M4 and M5 tracks in $kit/make_tracks.tcl" }

# Place two copies as the integration guide does
# The mirrored copy stands at least 14.436 um east of the first, at the first
# x where its right edge falls at twice the M5 track offset on the M5 pitch,
# so that its north and south pins land on the parent's tracks as well.
set chip [odb::dbChip_create [ord::get_db] $tech dpd_pair]
set parent [odb::dbBlock_create $chip dpd_pair]
set block_width [expr {[$master getWidth] / double($dbu)}]
lassign [dict get $tracks M5] m5_offset m5_pitch
set mirrored_x [expr {8.640 + $block_width + 14.436}]
set steps [expr {ceil(round(($mirrored_x + $block_width - 2 * $m5_offset) / $m5_pitch * 1000.0) / 1000.0)}]
set mirrored_x [expr {round(($steps * $m5_pitch + 2 * $m5_offset - $block_width) * $dbu) / double($dbu)}]
set placements [list u_dpd_0 R0 8.640 8.640 u_dpd_1 MY $mirrored_x 8.640]
set die_width 370.0
set die_height 140.0
$parent setDieArea [odb::new_Rect 0 0 [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set instances {}
foreach {name orient x y} $placements {
    set inst [odb::dbInst_create $parent $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend instances $inst
    set box [$inst getBBox]
    puts [format "abstract: placed %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set west_box [[lindex $instances 0] getBBox]
set east_box [[lindex $instances 1] getBBox]
set channel_width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
check [expr {$channel_width >= 14.0}] [format "the channel between the copies is %.3f um, under 14 um" $channel_width]


# Frozen edges and layers of the pins
# Sides and spans as the floorplan places them: transmit pins within 15 um of
# the middle of the west edge, the clock within 1 um of the middle of the north
# edge, the ring and resets within 20 um of it.
set frozen {
    tx_*        west  M4 15
    fb_in_*     south M5 -
    core_clk    north M5 1
    core_rst_n  north M5 20
    ring_*      north M5 20
    scan_*      east  M4 -
}
set mirrored {west east east west north north south south}

# Edge of the outline that a shape touches, or none
proc touched_edge {box outline} {
    lassign $box left bottom right top
    set edges {}
    if {$left == [$outline xMin]} { lappend edges west }
    if {$right == [$outline xMax]} { lappend edges east }
    if {$bottom == [$outline yMin]} { lappend edges south }
    if {$top == [$outline yMax]} { lappend edges north }
    return $edges
}

# Shape of the master in the parent, for the two orientations in use
proc place_box {box inst} {
    set origin [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    if {[$inst getOrient] eq "MY"} {
        set left [expr {[$origin xMin] + $width - [$box xMax]}]
        set right [expr {[$origin xMin] + $width - [$box xMin]}]
    } else {
        set left [expr {[$origin xMin] + [$box xMin]}]
        set right [expr {[$origin xMin] + [$box xMax]}]
    }
    return [list $left [expr {[$origin yMin] + [$box yMin]}] $right [expr {[$origin yMin] + [$box yMax]}]]
}

proc on_grid {value offset pitch} {
    set steps [expr {($value - $offset) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Check every pin of both copies in the parent
set signal_pins 0
set supply_pins 0
foreach inst $instances {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fail "$name is $orient, and the guide places R0 and MY only" }
    set outline [$inst getBBox]
    set middle_x [expr {([$outline xMin] + [$outline xMax]) / 2.0 / $dbu}]
    set middle_y [expr {([$outline yMin] + [$outline yMax]) / 2.0 / $dbu}]
    foreach term [$master getMTerms] {
        set pin [$term getName]
        set supply [expr {[$term getSigType] in {POWER GROUND}}]
        set expected ""
        if {!$supply} {
            foreach {pattern side layer span} $frozen {
                if {[string match $pattern $pin]} {
                    set expected $side
                    set expected_layer $layer
                    set expected_span $span
                    break
                }
            }
            check [expr {$expected ne ""}] "$pin has no frozen edge"
            if {$expected eq ""} continue
            if {$orient eq "MY"} { set expected [dict get $mirrored $expected] }
        }
        set shapes 0
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [$layer getName]
                set placed [place_box $box $inst]
                incr shapes
                set where "$name/$pin on $layer_name"
                check [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7}] "$where is above M7"
                lassign $placed left bottom right top
                check [expr {$left >= [$outline xMin] && $right <= [$outline xMax]
                    && $bottom >= [$outline yMin] && $top <= [$outline yMax]}] "$where lies outside the outline"
                if {$supply} {
                    check [expr {$layer_name eq "M7"}] "$where: supply pins are on M7 only"
                    continue
                }
                check [expr {$layer_name eq $expected_layer}] "$where: frozen layer $expected_layer"
                set edges [touched_edge $placed $outline]
                check [expr {$edges eq $expected}] "$where is on the [expr {[llength $edges] ? [join $edges { and }] : {inside}}] edge, frozen $expected"
                set centre_x [expr {($left + $right) / 2.0 / $dbu}]
                set centre_y [expr {($bottom + $top) / 2.0 / $dbu}]
                lassign [dict get $tracks $layer_name] x_offset x_pitch y_offset y_pitch
                if {$expected in {west east}} {
                    check [on_grid $centre_y $y_offset $y_pitch] [format "$where is off the parent's tracks (y %.4f)" $centre_y]
                    set distance [expr {abs($centre_y - $middle_y)}]
                } else {
                    check [on_grid $centre_x $x_offset $x_pitch] [format "$where is off the parent's tracks (x %.4f)" $centre_x]
                    set distance [expr {abs($centre_x - $middle_x)}]
                }
                if {$expected_span ne "-"} {
                    check [expr {$distance <= $expected_span}] [format "$where is %.2f um from the middle of its edge, over %s" $distance $expected_span]
                }
            }
        }
        check [expr {$shapes > 0}] "$name/$pin has no shape"
        if {$supply} { incr supply_pins } else { incr signal_pins }
    }
}
set ports [expr {$signal_pins / [llength $instances]}]
check [expr {$ports == 125}] "the abstract has $ports signal pins, the interface 125"
check [expr {$supply_pins == 2 * [llength $instances]}] "the abstract has [expr {$supply_pins / [llength $instances]}] supply pins, not VDD and VSS"

if {$failures} {
    puts "abstract: FAIL: $failures of [expr {$passes + $failures}] checks failed"
    exit 1
}
puts "abstract: PASS: $passes checks, $ports signal pins and 2 supply pins on each of [llength $instances] copies"
exit 0
