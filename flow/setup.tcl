# Kit and design settings

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} { set flow_dir $::env(FLOW_DIR) }
set synth_dir build/synth
if {[info exists ::env(SYNTH_DIR)]} { set synth_dir $::env(SYNTH_DIR) }
set func_sdc constraints/dpd_func.sdc
file mkdir $flow_dir

source flow/settings.tcl

set threads 6
if {[info exists ::env(PNR_THREADS)]} { set threads $::env(PNR_THREADS) }
set_thread_count $threads

# Read the seven-layer stack, cells and macros
# A level that admits SLVT reads its cells too, barred from all but the SLVT repair step.
set slvt_cap [setting slvt_cap {}]
set cell_flavours {R L}
set liberty_flavours {RVT LVT}
if {$slvt_cap ne ""} {
    lappend cell_flavours SL
    lappend liberty_flavours SLVT
}
read_lef $kit/tech.lef
foreach vt $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram7_64x28 fakeram_256x64 fakeram7_128x64}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}

# Read the slow and fast corners
# Repair then sees setup at SS and hold at FF in one session. The SRAMs have a
# typical view only, which stands in both corners under the SDC's derate.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt $liberty_flavours {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macro_names {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Keep repair to the synthesis cell set
set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
if {[llength [setting dont_use {}]]} { set_dont_use [setting dont_use {}] }
if {$slvt_cap ne ""} { set_dont_use {*_ASAP7_75t_SL} }

# Swap cells of paths that still miss setup to SLVT, under the level's cap
# Only this step may use SLVT, so buffers, sizing and hold cells stay in RVT and LVT.
# Flops and clock gates stay too, since a launch flop also drives the scan
# link behind it, the shortest path of all, and SLVT would take its hold margin.
proc admit_slvt {margin} {
    if {$::slvt_cap eq ""} return
    if {[worst_slack -max] >= $margin} {
        puts "slvt: setup met with the margin, no cell swapped"
        report_slvt_share
        return
    }
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use {DFFHQx4_* DFFLQx4_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
    set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
    if {[llength [setting dont_use {}]]} { set_dont_use [setting dont_use {}] }
    repair_timing -setup -setup_margin $margin -sequence vt_swap
    set_dont_use {*_ASAP7_75t_SL}
    report_slvt_share
}

# Count SLVT cells by unit, and stop above the level's cap
proc report_slvt_share {} {
    set total 0
    set slvt 0
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr total
        if {![string match *_ASAP7_75t_SL [$master getName]]} continue
        incr slvt
        set unit top
        regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit
        dict incr units $unit
    }
    set share [expr {100.0 * $slvt / $total}]
    puts [format "slvt: %d of %d standard cells, %.2f%% (cap %s%%)" $slvt $total $share $::slvt_cap]
    foreach unit [lsort [dict keys $units]] { puts "slvt:   $unit [dict get $units $unit]" }
    if {$share > $::slvt_cap} { error "slvt: the share $share% passes the level's cap of $::slvt_cap%" }
}

# Save a stage as database, DEF and netlist
proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
    puts "flow: saved $::flow_dir/$name.odb, .def and .v"
}

# Read the functional constraints with the scan enable free
# Shift paths then get timed and repaired in the same run as functional ones.
# The enable itself is bounded for setup alone, since it is static in both modes.
# The scan pins get the hold checks that they have in shift, and keep their bound for setup.
proc read_flow_constraints {} {
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}[at_mean_arrival core_clk] 0 $core_scan
    set_output_delay {*}[at_mean_arrival core_clk] 0 $core_scan_out
    set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports {scan_in[7]}]
    set_output_delay {*}[at_mean_arrival ring_clk] 0 [get_ports {scan_out[7]}]
    source $::kit/setRC.tcl
}

# True of an input that reaches an asynchronous set or reset through buffers
proc asynchronous_input {name} {
    set queue [list [[[ord::get_db_block] findBTerm $name] getNet]]
    for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
        set next {}
        foreach net $queue {
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                if {[[$term getMTerm] getName] in {SETN RESETN}} { return 1 }
                set inst [$term getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
        }
        set queue $next
    }
    return 0
}

# Stop on unconstrained or unclocked timing, or an open supply
# Asynchronous inputs carry a delay bound in place of an input delay, so only they may lack one.
# Rails reach cells only on legal sites, so the grid is traced only where cells are legal or unplaced.
# A spare flop's clock pin sits on its cluster's tie-low cell, so those pins
# alone may be unclocked.
proc check_design {{trace_grid 1}} {
    with_output_to_variable report {
        check_setup -verbose -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
    }
    if {[string match "*Warning*" $report]} {
        puts $report
        error "flow: the constraints leave paths unchecked"
    }
    with_output_to_variable report { check_setup -verbose -no_clock }
    set spare_pins 0
    foreach line [split $report "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match {\[*\] *} $pin]
                || [string match "Warning: There are * unclocked register/latch pins." $pin]} continue
        if {![regexp {^spare_c\d+_sdf_\d+/CLK$} $pin]} {
            puts $report
            error "flow: $pin is unclocked"
        }
        incr spare_pins
    }
    if {$spare_pins} { puts "flow: $spare_pins unclocked register pins, every one a spare flop's clock pin" }
    with_output_to_variable report { check_setup -verbose -no_input_delay }
    foreach line [lrange [split $report "\n"] 1 end] {
        set name [string trim $line]
        if {$name ne "" && ![asynchronous_input $name]} { error "flow: input $name has no delay" }
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { error "flow: $open supply pins are not connected" }
    if {$trace_grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
    puts "flow: constraints and supplies checked"
}
