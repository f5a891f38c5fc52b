# Port timing of the routed block or of its timing model

set platform $::env(FLOW_HOME)/platforms/asap7
set side $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
set sdc_file $::env(PORT_SDC)
set output_file $::env(PORT_OUTPUT)
set work_dir [file dirname $output_file]
file mkdir $work_dir

proc fail {message} {
    puts "port_timing: FAIL: $message"
    exit 1
}

# Ports with a budget in the functional mode, and their clocks
set budgeted {
    core_clk {tx_in_valid tx_in_frame tx_in_i[*] tx_in_q[*] fb_in_valid fb_in_i[*] fb_in_q[*]
              tx_out_valid tx_out_frame tx_out_i[*] tx_out_q[*]}
    ring_clk {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
}

# Split the constraints
# The model stands for the block's inside, so its side takes only the core
# period, the clocks, loads and the global derates. The model's delay arcs are written without
# derate, and a parent's 5% on cell delays applies to them as to any cell.
# The flat side takes all but the port budgets, which are set here to zero at
# the clock port.
if {![file exists $sdc_file]} { fail "$sdc_file is missing" }
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
foreach line $lines {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$side eq "model"} {
        if {$command in {create_clock set_load}
                || ($command in {set if} && [string match "*core_period*" $line])
                || ($command eq "set_timing_derate" && [string is double [lindex $line end]])} {
            lappend kept $line
        }
    } elseif {$command ni {set_input_delay set_output_delay}} {
        lappend kept $line
    }
}
set side_sdc $work_dir/${side}_$corner.sdc
set channel [open $side_sdc w]
puts $channel [join $kept "\n"]
close $channel

if {$side eq "flat"} {
    # Read the corner's cells and macros, the routed netlist and its parasitics
    set tag [string toupper $corner]
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    foreach file [list $::env(PORT_NETLIST) $::env(PORT_SPEF)] {
        if {![file exists $file]} { fail "$file is missing" }
    }
    puts "port_timing: reading $::env(PORT_NETLIST) and $::env(PORT_SPEF)"
    read_verilog $::env(PORT_NETLIST)
    link_design dpd
    read_spef $::env(PORT_SPEF)
    set ::clock_tree_built 1
} else {
    # Place the model alone in a parent with the same ports
    set model_file $::env(PORT_LIB)
    if {![file exists $model_file]} { fail "$model_file is missing" }
    puts "port_timing: reading $model_file"
    read_liberty $model_file
    set widths [dict create]
    foreach pin [get_lib_pins */dpd/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
            dict set widths $bus [expr {max($index + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
        } elseif {![dict exists $widths $name]} {
            dict set widths $name 0
        }
        dict set directions [regsub {\[.*} $name {}] [get_property $pin direction]
    }
    set declarations {}
    set connections {}
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections ".$name\($name\)"
    }
    set wrapper $work_dir/model_parent.v
    set channel [open $wrapper w]
    puts $channel "module dpd_parent ([join [dict keys $widths] {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  dpd u_dpd ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design dpd_parent
}

# Read the constraints and set every budget to zero at the clock port
read_sdc $side_sdc
set_propagated_clock [all_clocks]
set periods [dict create]
if {$side eq "flat"} {
    # Take the shortest period with the uncertainty, as the model states it
    with_output_to_variable report { report_clock_min_period }
    foreach {line clock period} [regexp -all -inline -line {^(\S+) period_min = (-?[0-9.]+)} $report] {
        dict set periods $clock $period
    }

    # Leave out the uncertainty from here on, since the model leaves it to the parent
    set_clock_uncertainty 0 [all_clocks]
} else {
    set channel [open $model_file]
    set text [read $channel]
    close $channel
    foreach clock [dict keys $budgeted] {
        set start [string first "pin(\"$clock\")" $text]
        set end [string first "\n    pin(" $text [expr {$start + 1}]]
        if {$start >= 0 && [regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
                [string range $text $start $end] -> period]} {
            dict set periods $clock $period
        }
    }
}
set ports {}
dict for {clock patterns} $budgeted {
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
        lappend ports [list [get_full_name $port] $clock [get_property $port direction]]
    }
}
if {[llength $ports] == 0} { fail "no budgeted port in the design" }

# Worst slack of the paths that start or end at a port
proc port_slack {port direction delay} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable report [list report_checks $end [get_ports $port] -path_delay $delay -format end -digits 3]
    set slacks [lmap {line slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $report] { set slack }]
    if {![llength $slacks]} { return "" }
    return [tcl::mathfunc::min {*}$slacks]
}

# Turn slacks into the figures of a Liberty view
# Setup and hold are the times before and after the edge at the clock port,
# the outputs the latest and earliest clock-to-output.
set channel [open $output_file w]
set count 0
foreach clock [dict keys $budgeted] {
    if {![dict exists $periods $clock]} { fail "no minimum period of $clock on the $side side" }
    puts $channel [format "%s\t%s\tperiod\t%.3f" $clock $clock [dict get $periods $clock]]
}
foreach entry $ports {
    lassign $entry port clock direction
    set period [get_property [get_clocks $clock] period]
    set late [port_slack $port $direction max]
    set early [port_slack $port $direction min]
    if {$late eq "" || $early eq ""} { fail "$port has no timed path on the $side side" }
    if {$direction eq "input"} {
        set figures [list setup [expr {$period - $late}] hold [expr {-$early}]]
    } else {
        set figures [list late [expr {$period - $late}] early $early]
    }
    foreach {kind value} $figures {
        puts $channel [format "%s\t%s\t%s\t%.3f" $port $clock $kind $value]
    }
    incr count
}
close $channel
puts "port_timing: $count ports of the $side side at $corner written to $output_file"
