# Pins on their planned edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# Take every signal pin from a released abstract where the level names one
# A level that keeps a released outline drops into its slot, so its pins
# stand exactly where the abstract has them and the placer does not move them.
set pin_frame [setting pin_frame {}]
if {$pin_frame ne ""} {
    set channel [open $pin_frame]
    set text [read $channel]
    close $channel
    set placed 0
    foreach {match name layer left bottom right top} [regexp -all -inline \
            {PIN (\S+)\s+DIRECTION \S+ ;\s+USE SIGNAL ;\s+PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text] {
        place_pin -pin_name $name -layer $layer -location [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] \
            -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
        incr placed
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
    }
    if {$placed != $ports} { error "pins: $pin_frame places $placed pins of $ports ports" }
    puts "pins: $placed pins placed where $pin_frame has them"
    return
}

# Find the feedback channel between the facing capture macros
set channel_left $core_left
set channel_right $core_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64" || ![string match *fb* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set channel_left [expr {[$box xMax] / double($dbu)}]
    } else {
        set channel_right [expr {[$box xMin] / double($dbu)}]
    }
}
if {$channel_right - $channel_left > 20 || $channel_right <= $channel_left} {
    error "pins: no feedback channel between the capture macros ($channel_left to $channel_right)"
}

# Transmit west, centred on the actuator
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$middle_y - 15}] [expr {$middle_y + 15}]] \
    -pin_names [port_names {tx_in_* tx_out_*}]

# Feedback south, in the feedback pair's channel
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$channel_left + 1}] [expr {$channel_right - 1}]] \
    -pin_names [port_names {fb_in_*}]

# Clocks, resets and ring north
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle_x - 1}] [expr {$middle_x + 1}]] \
    -pin_names [port_names {core_clk}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle_x - 20}] [expr {$middle_x + 20}]] \
    -pin_names [port_names {ring_* core_rst_n ring_clk ring_rst_n}]

# Test pins east, clear of the correlation memory where the level gives a span
set scan_span [setting scan_pin_span {}]
if {[llength $scan_span]} {
    set_io_pin_constraint -region [format "right:%.3f-%.3f" {*}$scan_span] -pin_names [port_names {scan_*}]
} else {
    set_io_pin_constraint -region right:* -pin_names [port_names {scan_*}]
}

place_pins -hor_layers M4 -ver_layers M5
