# Timing of the paths through the spare cells that a fix uses and the nets it taps

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(PATCH_NETLIST)
set spef_dir $::env(PATCH_SPEF_DIR)
set output_file $::env(PATCH_OUTPUT)
set taps_file $::env(PATCH_TAPS)
set modes {func constraints/dpd_func.sdc scan_shift constraints/dpd_scan_shift.sdc}
set endpoint_groups {counter {u_regs.clipped_count*} read_data {u_regs.access_rdata*}}

proc fail {message} {
    puts "patch_timing: FAIL: $message"
    exit 1
}

foreach file [list $netlist $spef_dir/SS.spef $spef_dir/FF.spef] {
    if {![file exists $file]} { fail "$file is missing" }
}

# Slack and endpoint of the worst path through some pins, or none
proc worst_through {check pins} {
    set paths [find_timing_paths -path_delay $check -through $pins -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

set output [open $output_file w]
set worst [dict create]
set used_count 0
foreach {corner check} {SS max FF min} {
    foreach {mode sdc} $modes {
        # Read the corner's cells and macros, the routed netlist and the sign-off's parasitics
        sta::clear_sta
        foreach vt {RVT LVT} {
            foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
                read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
            }
            read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
            read_liberty $platform/lib/NLDM/$macro.lib
        }
        read_verilog $netlist
        link_design dpd
        read_spef $spef_dir/$corner.spef
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]

        # Find the used spares: spare gates whose output drives a load, tie cells aside
        set used {}
        set taps {}
        foreach cell [get_cells spare_c*] {
            if {[string match TIE* [get_property [get_lib_cells -of_objects $cell] name]]} continue
            set output_pin [get_pins -of_objects $cell -filter "direction == output"]
            set net [get_nets -quiet -of_objects $output_pin]
            if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
            lappend used $output_pin

            # Nets of the released layout that the spare taps
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                set tap [get_nets -quiet -of_objects $input]
                if {$tap eq ""} continue
                set driver [get_pins -quiet -of_objects $tap -filter "direction == output"]
                if {$driver ne "" && ![string match spare_c* [get_full_name [get_cells -of_objects $driver]]]} {
                    lappend taps [get_full_name $tap]
                }
            }
        }
        set used_count [llength $used]

        # Without used spares, time the nets that the fix taps, as a later run listed them
        if {![llength $used]} {
            if {![file exists $taps_file]} { fail "no spare drives a load in $netlist, and $taps_file is missing" }
            set channel [open $taps_file]
            set taps [split [string trim [read $channel]] "\n"]
            close $channel
        } else {
            set taps [lsort -unique $taps]
            set channel [open $taps_file w]
            puts $channel [join $taps "\n"]
            close $channel
        }
        puts $output "== $mode, $corner, $check: [llength $used] used spare outputs, [llength $taps] tapped nets"

        # Report the worst path through each used spare and each tapped net
        set rows {}
        foreach pin $used { lappend rows [get_full_name $pin] $pin }
        foreach name $taps {
            set net [get_nets -quiet $name]
            if {$net eq ""} { fail "no net $name in $netlist" }
            lappend rows "net $name" [get_pins -of_objects $net -filter "direction == output"]
        }
        foreach {label pins} $rows {
            set result [worst_through $check $pins]
            if {![llength $result]} {
                puts $output [format "%-32s no timed path" $label]
                continue
            }
            lassign $result slack endpoint
            puts $output [format "%-32s %9.2f ps  %s" $label $slack $endpoint]
            set kind [expr {[string match "net *" $label] ? "taps" : "spares"}]
            set key "$mode $corner $check $kind"
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $label $endpoint]
            }
        }

        # Report the worst path into the count and the read data registers
        foreach {group pattern} $endpoint_groups {
            set pins [get_pins -quiet $pattern/D]
            set paths [find_timing_paths -path_delay $check -to $pins -group_path_count 1000 -endpoint_path_count 1 \
                -sort_by_slack]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            puts $output [format "%-32s %9.2f ps  %s" "into $group" $slack $endpoint]
            dict set worst "$mode $corner $check $group" [list $slack "into $group" $endpoint]
        }
        if {[llength $used]} {
            report_checks -path_delay $check -through $used -format full_clock_expanded >> $output_file.paths
        }
    }
}
close $output
dict for {key value} $worst {
    lassign $value slack label endpoint
    puts [format "patch_timing: %-32s worst %9.2f ps, %s to %s" $key $slack $label $endpoint]
    if {$slack < 0} { fail "$key misses by [expr {-$slack}] ps" }
}
foreach {mode sdc} $modes {
    if {![dict exists $worst "$mode SS max spares"] && $used_count} {
        puts "patch_timing: $mode: no path through the used spares is timed"
    }
}
puts "patch_timing: PASS: every path through the used spares and tapped nets meets its check, table in $output_file"
