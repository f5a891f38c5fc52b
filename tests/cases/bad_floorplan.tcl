# Deliberately wrong floorplan for the floorplan check
#
# The floorplan check must fail on this case. The script takes the placed DEF,
# turns one gain table to MY (pins east, away from the actuator), moves
# tx_in_valid to the east edge, widens the die by seven sites, and writes a
# routing setting that reaches M8. Where the level holds its pins to a released
# abstract, it first narrows one of the abstract's M7 supply straps, moves
# another and shortens a third, and writes these faults alone as well.
# Usage: openroad -exit tests/cases/bad_floorplan.tcl, with BAD_SOURCE_DEF and
# BAD_DIR set; it writes BAD_DIR/2_place.def, BAD_DIR/kit and, where the level
# names a pin_frame, BAD_DIR/supply.def.

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
set bad $::env(BAD_DIR)
file mkdir $bad/kit
source flow/settings.tcl

read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BAD_SOURCE_DEF)
set block [ord::get_db_block]

# Spoil three of the abstract's M7 supply straps
# Keep each change within the gap to the next strap, so that no two straps touch.
proc abstract_strap {text net_name index} {
    if {![regexp "PIN $net_name\\s.*?LAYER M7 ;(.*?)END $net_name" $text -> rects]} { error "bad case: no M7 port of $net_name in the abstract" }
    set found [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects]
    if {[llength $found] < 5 * ($index + 1)} { error "bad case: the abstract has no M7 rectangle $index of $net_name" }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [lrange $found [expr {5 * $index + 1}] [expr {5 * $index + 4}]] left bottom right top
    list [expr {round($left * $dbu) + [$die xMin]}] [expr {round($bottom * $dbu) + [$die yMin]}] \
        [expr {round($right * $dbu) + [$die xMin]}] [expr {round($top * $dbu) + [$die yMin]}]
}
proc replace_strap {net_name left right change} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "bad case: no net $net_name" }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            if {[$box xMin] != $left || [$box xMax] != $right} continue
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] offset $change { expr {$value + round($offset * $dbu)} }] \
                new_left new_bottom new_right new_top
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            set direction [$box getDirection]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $new_left $new_bottom $new_right $new_top $shape $direction
            return
        }
    }
    error "bad case: no M7 strap of $net_name at x $left to $right"
}
set pin_frame [setting pin_frame {}]
file delete $bad/supply.def
if {$pin_frame ne ""} {
    set channel [open $pin_frame]
    set text [read $channel]
    close $channel
    foreach {net_name index change fault} {
        VDD 0 {0.036 0 -0.036 0} "narrowed by 0.072 um"
        VSS 7 {0.216 0 0.216 0} "moved 0.216 um east"
        VDD 7 {0 0 0 -10} "cut 10 um short at the top"
    } {
        lassign [abstract_strap $text $net_name $index] left bottom right top
        replace_strap $net_name $left $right $change
        puts "bad case: $net_name strap at x [format %.3f [expr {$left / double([$block getDbUnitsPerMicron])}]] $fault"
    }
    write_def $bad/supply.def
    puts "bad case: supply straps alone written to $bad/supply.def"
} else {
    puts "bad case: the level names no pin_frame, so its straps stay"
}

# Turn one gain table around
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "bad case: [$inst getName] turned to MY"
    break
}

# Move a transmit pin to the east edge
set bterm [$block findBTerm tx_in_valid]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy $old
set die [$block getDieArea]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
$pin setPlacementStatus PLACED
puts "bad case: tx_in_valid moved to the east edge"

# Widen the die past the slot
set die [$block getDieArea]
$die set_xhi [expr {[$die xMax] + 378}]
$block setDieArea $die
puts "bad case: die widened to [expr {[$die dx] / 1000.0}] um"

write_def $bad/2_place.def

# Let signals route on M8
file copy -force $kit/tech.lef $bad/kit/tech.lef
set channel [open $bad/kit/layers.tcl w]
puts $channel "set_routing_layers -signal M2-M8 -clock M4-M8"
close $channel
puts "bad case: written to $bad"
