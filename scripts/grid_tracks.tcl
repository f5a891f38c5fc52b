# Power grid share of the M6 and M7 tracks

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set def_file $::env(CHECK_DEF)
set limit_pct 30.0
set_thread_count 3

proc fail {message} {
    puts "grid_tracks: FAIL: $message"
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
puts "grid_tracks: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
if {$core_x1 <= $core_x0 || $core_y1 <= $core_y0} { fail "the core area is empty" }
puts [format "grid_tracks: core %.3f x %.3f um" [expr {($core_x1 - $core_x0) / $dbu}] [expr {($core_y1 - $core_y0) / $dbu}]]

# Share of a layer's tracks under supply wires
# A wire of width w blocks w / pitch tracks over its length l, so the layer
# loses sum(w / pitch * l / L) of its D / pitch tracks, where L is the core's
# extent along the layer's direction and D the extent across it. Only the
# part of a wire inside the core counts. The pitch is that of the DEF's track
# grid across the layer's direction, else the layer's own.
set failures 0
set results {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fail "the technology has no $layer_name" }
    set direction [$layer getDirection]
    set pitch 0
    set grid [$block findTrackGrid $layer]
    if {$grid ne "NULL"} {
        if {$direction eq "HORIZONTAL"} { set lines [$grid getGridY] } else { set lines [$grid getGridX] }
        set lines [lsort -integer -unique $lines]
        for {set index 1} {$index < [llength $lines]} {incr index} {
            set step [expr {[lindex $lines $index] - [lindex $lines [expr {$index - 1}]]}]
            if {$pitch == 0 || $step < $pitch} { set pitch $step }
        }
    }
    if {$pitch == 0} {
        if {$direction eq "HORIZONTAL"} { set pitch [$layer getPitchY] } else { set pitch [$layer getPitchX] }
    }
    if {$pitch <= 0} { fail "no track pitch for $layer_name" }
    if {$direction eq "HORIZONTAL"} {
        set along [expr {$core_x1 - $core_x0}]
        set across [expr {$core_y1 - $core_y0}]
    } elseif {$direction eq "VERTICAL"} {
        set along [expr {$core_y1 - $core_y0}]
        set across [expr {$core_x1 - $core_x0}]
    } else {
        fail "$layer_name has no preferred direction"
    }

    set used 0.0
    set wires 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set x0 [expr {max([$box xMin], $core_x0)}]
                set x1 [expr {min([$box xMax], $core_x1)}]
                set y0 [expr {max([$box yMin], $core_y0)}]
                set y1 [expr {min([$box yMax], $core_y1)}]
                if {$x1 <= $x0 || $y1 <= $y0} continue
                if {$direction eq "HORIZONTAL"} {
                    set width [expr {$y1 - $y0}]
                    set length [expr {$x1 - $x0}]
                } else {
                    set width [expr {$x1 - $x0}]
                    set length [expr {$y1 - $y0}]
                }
                set used [expr {$used + double($width) / $pitch * $length / $along}]
                incr wires
            }
        }
    }
    set tracks [expr {double($across) / $pitch}]
    set share [expr {100.0 * $used / $tracks}]
    puts [format "grid_tracks: %s %s, pitch %.3f um, %d supply wires take %.1f of %.1f tracks" \
        $layer_name [string tolower $direction] [expr {$pitch / $dbu}] $wires $used $tracks]
    if {$wires == 0} {
        puts "grid_tracks: $layer_name carries no supply wire"
        incr failures
    }
    if {$share > $limit_pct} { incr failures }
    lappend results [format "%s %.1f%%" $layer_name $share]
}

# Judge both layers
if {$failures} {
    puts "grid_tracks: FAIL: grid share [join $results {, }], limit [format %.0f $limit_pct]% each"
    exit 1
}
puts "grid_tracks: PASS: grid share [join $results {, }], limit [format %.0f $limit_pct]% each"
