# Deliberately wrong floorplan for the floorplan check
#
# The floorplan check must fail on this case. The script takes the placed DEF,
# turns one gain table to MY (pins east, away from the actuator), moves
# tx_in_valid to the east edge, widens the die by seven sites, and writes a
# routing setting that reaches M8.
# Usage: openroad -exit tests/cases/bad_floorplan.tcl, with BAD_SOURCE_DEF and
# BAD_DIR set; it writes BAD_DIR/2_place.def and BAD_DIR/kit.

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
set bad $::env(BAD_DIR)
file mkdir $bad/kit

read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BAD_SOURCE_DEF)
set block [ord::get_db_block]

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
