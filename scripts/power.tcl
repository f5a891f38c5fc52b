# Standard-cell power of activity dumps

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set def_file $::env(CHECK_DEF)
set sdc_file constraints/dpd_func.sdc
set_thread_count 3

proc fail {message} {
    puts "power: FAIL: $message"
    exit 1
}

set start [clock seconds]
proc say {message} {
    puts "power: [expr {[clock seconds] - $::start}] s: $message"
}

foreach file [list $kit/tech.lef $kit/setRC.tcl $def_file $sdc_file] {
    if {![file exists $file]} { fail "$file is missing" }
}

# Read the typical corner
# Typical is TT, 0.7 V, 25 C, for every flavour; the SRAMs have one view only.
read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram7_64x28 fakeram_256x64 fakeram7_128x64}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}
say "reading the typical Liberty"
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and its constraints
say "reading $def_file"
read_def $def_file
read_sdc $sdc_file
source $kit/setRC.tcl

# Estimate or extract the parasitics
# A routed layout is extracted with the kit's rules, a placed one is
# estimated from placement with the stack's layer RC.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    say "parasitics extracted from the routing"
} else {
    estimate_parasitics -placement
    say "parasitics estimated from placement"
}

# Annotate each net's pins from an activity file
# Names are compared without escapes, since the DEF and the simulator write
# them differently.
proc annotate {activity_file} {
    set rates [dict create]
    set channel [open $activity_file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 3} { fail "unread line in $activity_file: $line" }
        lassign $fields name density duty
        dict set rates [string map {\\ ""} $name] [list $density $duty]
    }
    close $channel
    set scale [sta::time_ui_sta 1.0]
    set annotated 0
    set missing {}
    foreach net [get_nets *] {
        set pins [get_pins -quiet -of_objects $net]
        if {![llength $pins]} continue
        set name [string map {\\ ""} [get_full_name $net]]
        if {![dict exists $rates $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $rates $name] density duty
        set_power_activity -pins $pins -density [expr {$density * $scale}] -duty $duty
        incr annotated [llength $pins]
    }
    if {[llength $missing]} {
        fail "[llength $missing] nets have no activity in $activity_file, such as [lrange $missing 0 4]"
    }
    say "$annotated pins annotated from $activity_file"
}

# Standard-cell power: the design's total less macros and pads
package require json
proc cell_power {label} {
    set report_file $::env(POWER_DIR)/$label.json
    report_power -digits 6 -format json > $report_file
    set channel [open $report_file]
    set report [json::json2dict [read $channel]]
    close $channel
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $report $group total]} { fail "the power report has no $group total" }
        set power($group) [dict get $report $group total]
    }
    set total $power(Total)
    set macro $power(Macro)
    set pad $power(Pad)
    say [format "%s: sequential %.4f mW, combinational %.4f mW, clock %.4f mW" $label \
        [expr {1e3 * $power(Sequential)}] [expr {1e3 * $power(Combinational)}] [expr {1e3 * $power(Clock)}]]
    set cell_mw [expr {1e3 * ($total - $macro - $pad)}]
    if {$cell_mw <= 0} { fail "no standard cell has power in the $label run" }
    puts [format "power: %s: standard cells %.4f mW, macros %.4f mW, total %.4f mW" $label $cell_mw \
        [expr {1e3 * $macro}] [expr {1e3 * $total}]]
    return $cell_mw
}

# Report each run
# Input ports get the dump's rates too, so no default input activity remains.
foreach {label activity_file} $::env(POWER_ACTIVITY) {
    if {![file exists $activity_file]} { fail "$activity_file is missing" }
    annotate $activity_file
    cell_power $label
}
