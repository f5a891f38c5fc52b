# Timer census in the routed block: delay of probe instances on their worst paths

if {[info commands set_thread_count] ne ""} { set_thread_count 2 }
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CENSUS_CORNER)
set tag [string toupper $corner]
set views_dir $::env(CENSUS_VIEWS)
set probe_file $::env(CENSUS_PROBES)

proc fail {message} {
    puts "census-design: FAIL: $message"
    exit 1
}

foreach file [list $views_dir/dpd.v $views_dir/dpd_$corner.spef $views_dir/dpd_func_views.sdc $probe_file] {
    if {![file exists $file]} { fail "$file is missing" }
}

# Read the corner's cells and macros, the routed netlist, its parasitics and constraints
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views_dir/dpd.v
link_design dpd
read_spef $views_dir/dpd_$corner.spef
read_sdc $views_dir/dpd_func_views.sdc
set_propagated_clock [all_clocks]

# Time each probe's stage on the worst late path through the probed pin, by input edge
# A stage's delay is the arrival at the cell's output less that at the probed
# input, so the wire ahead of it is left out.
set channel [open $probe_file]
set probes [split [string trim [read $channel]] "\n"]
close $channel
puts "census-design: start $corner [llength $probes] probes"
foreach probe $probes {
    lassign $probe instance kind pin state
    foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_through [get_pins $instance/$pin] -path_delay max]
        if {[llength $paths] == 0} {
            puts "census-design: $instance $kind $pin $state $edge none"
            continue
        }
        set input_arrival ""
        set delay ""
        foreach point [get_property [lindex $paths 0] points] {
            set name [get_full_name [get_property $point pin]]
            if {$name eq "$instance/$pin"} {
                set input_arrival [get_property $point arrival]
            } elseif {$input_arrival ne "" && [string match "$instance/*" $name]} {
                set delay [expr {[get_property $point arrival] - $input_arrival}]
                break
            }
        }

        # A path can end at the probed pin, where constants block the cell
        if {$delay eq ""} {
            puts "census-design: $instance $kind $pin $state $edge ends"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        puts "census-design: $instance $kind $pin $state $edge [format %.3f $delay] [format %.3f $slack]"
    }
}
puts "census-design: end $corner [llength $probes] probes"
