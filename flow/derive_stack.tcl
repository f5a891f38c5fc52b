#!/usr/bin/env tclsh
# Seven-layer stack from the kit
#
# Usage: tclsh flow/derive_stack.tcl PLATFORM_DIR OUTPUT_DIR
# Writes OUTPUT_DIR/tech.lef, setRC.tcl, make_tracks.tcl and layers.tcl.

proc fail {message} {
    puts stderr "derive_stack: error: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "derive_stack: wrote $path"
}

# True if a line names one of the removed layers as a whole word
proc names_removed {line removed} {
    foreach layer $removed {
        if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|\$)" $line]} { return 1 }
    }
    return 0
}

if {[llength $argv] != 2} { fail "usage: derive_stack.tcl PLATFORM_DIR OUTPUT_DIR" }
lassign $argv platform output
file mkdir $output

# Name the layers to drop
# M8, M9 and their vias are left out of the product. V9 and Pad lie only above
# M9, so they go too, or the LEF would stack them straight on M7.
set dropped {M8 V7 V8 M9}
set above {V9 Pad}
set removed [concat $dropped $above]
set kept_routing {M1 M2 M3 M4 M5 M6 M7}
set kept_cuts {V1 V2 V3 V4 V5 V6}

# Split the technology LEF into top-level blocks
set lef_path [file join $platform lef asap7_tech_1x_201209.lef]
set lines [split [read_file $lef_path] "\n"]
set blocks {}
set current {}
set name ""
foreach line $lines {
    if {$name eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|NONDEFAULTRULE)\s+(\S+)(\s+\S+)*\s*$} $line -> kind block_name] \
                && ![string match "*;*" $line]} {
            set name $block_name
            set current [list $line]
            continue
        }
        lappend blocks [list text "" [list $line]]
        continue
    }
    lappend current $line
    if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*$" $line]} {
        lappend blocks [list block $name $current]
        set name ""
    }
}
if {$name ne ""} { fail "$lef_path: block $name has no END" }

# Check the kit holds the expected stack
set layers_found {}
foreach block $blocks {
    lassign $block type block_name body
    if {$type eq "block" && [string match "LAYER*" [string trim [lindex $body 0]]]} {
        lappend layers_found $block_name
    }
}
foreach layer [concat $kept_routing $kept_cuts $removed] {
    if {$layer ni $layers_found} { fail "$lef_path has no layer $layer" }
}
if {[lsearch $layers_found M7] > [lsearch $layers_found M8]} { fail "$lef_path lists M7 above M8" }

# Drop the layers and every block that names them
set kept_text {}
set dropped_blocks {}
foreach block $blocks {
    lassign $block type block_name body
    if {$type eq "text"} {
        set line [lindex $body 0]
        if {[names_removed $line $removed] && ![string match "#*" [string trim $line]]} {
            fail "$lef_path: line outside any block names a removed layer: $line"
        }
        lappend kept_text $line
        continue
    }
    set named [expr {$block_name in $removed}]
    foreach line $body {
        if {[names_removed $line $removed]} { set named 1 }
    }
    if {$named} {
        lappend dropped_blocks $block_name
        continue
    }
    lappend kept_text {*}$body
}
foreach expected {M8 V7 V8 M9 VIA78 VIA89 M8_M7 M9_M8} {
    if {$expected ni $dropped_blocks} { fail "$lef_path: expected to drop $expected, but found no such block" }
}
set lef_text [join $kept_text "\n"]
foreach line [split $lef_text "\n"] {
    if {[names_removed $line $removed] && ![string match "#*" [string trim $line]]} {
        fail "derived LEF still names a removed layer: $line"
    }
}
puts "derive_stack: dropped [join $dropped_blocks {, }]"
write_file [file join $output tech.lef] $lef_text

# Keep the wire and via values of M1 to M7
set rc_path [file join $platform setRC.tcl]
set rc_kept {}
set rc_dropped {}
foreach line [split [read_file $rc_path] "\n"] {
    if {[names_removed $line $removed]} {
        lappend rc_dropped [lindex $line 2]
        continue
    }
    lappend rc_kept $line
}
foreach via {V7 V8} {
    if {$via ni $rc_dropped} { fail "$rc_path sets no value for $via" }
}
foreach layer $kept_routing {
    if {![regexp "set_layer_rc -layer $layer " [join $rc_kept "\n"]]} { fail "$rc_path sets no value for $layer" }
}
write_file [file join $output setRC.tcl] [join $rc_kept "\n"]

# Keep the tracks of M1 to M7
set tracks_path [file join $platform openRoad make_tracks.tcl]
set tracks_kept {}
set tracks_dropped {}
foreach line [split [read_file $tracks_path] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} {
        lappend tracks_dropped $layer
        continue
    }
    lappend tracks_kept $line
}
foreach layer {M8 M9} {
    if {$layer ni $tracks_dropped} { fail "$tracks_path makes no tracks on $layer" }
}
write_file [file join $output make_tracks.tcl] [join $tracks_kept "\n"]

# Take the routing layers from the platform settings
set config [read_file [file join $platform config.mk]]
foreach variable {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![regexp -line "^export\\s+$variable\\s+\\??=\\s*(\\S+)" $config -> value]} {
        fail "config.mk sets no $variable"
    }
    set settings($variable) $value
}
foreach variable [array names settings] {
    if {$settings($variable) ni $kept_routing} {
        fail "config.mk gives $variable = $settings($variable), which is not a layer of the derived stack"
    }
}
set layers "set_routing_layers -signal $settings(MIN_ROUTING_LAYER)-$settings(MAX_ROUTING_LAYER)"
append layers " -clock $settings(MIN_CLK_ROUTING_LAYER)-$settings(MAX_ROUTING_LAYER)\n"
write_file [file join $output layers.tcl] $layers
