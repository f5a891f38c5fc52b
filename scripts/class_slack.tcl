# Worst setup slack by path class on a flow stage

source flow/setup.tcl
set stage $::env(CLASS_STAGE)
read_db $flow_dir/$stage.odb
if {$stage ne "2_place"} { set ::clock_tree_built 1 }
read_flow_constraints
if {$stage ne "2_place"} { set_propagated_clock [all_clocks] }
if {[string match 4_* $stage]} {
    source $kit/layers.tcl
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Least slack of paths found in several path groups
proc worst_of {paths} {
    if {![llength $paths]} { error "class_slack: no path found" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Classes by their endpoint registers, from the plan's table of endpoints
set classes {
    "actuator stage 2 squares"          {u_act.stage2_square_*}
    "actuator stage 6 rows"             {u_act.stage6_rows_*}
    "actuator stage 7 pairs"            {u_act.stage7_pair_*}
    "actuator stage 8 add"              {u_act.stage8_*}
    "basis fourth power"                {u_basis.fourth_*}
    "basis fourth to mag4"              {u_basis.mag4_q*}
    "solver multiplier first stage"     {u_solve.u_multiply.s1_*}
    "solver adder stages"               {u_solve.u_add.s*}
    "solver reciprocal and tests"       {u_solve.u_recip.inf* u_solve.floor_fail* u_solve.pivot_fail*}
    "lane product reduction"            {u_corr.g_lane*.u_lane.product_*}
    "lane accumulator high word"        {u_corr.g_lane*.u_lane.real_high* u_corr.g_lane*.u_lane.imag_high*}
    "lane operands from the basis"      {u_corr.g_lane*.u_lane.factor_* u_corr.g_lane*.u_lane.a_difference* u_corr.g_lane*.u_lane.b_difference* u_corr.g_lane*.u_lane.b_sum*}
    "correlation write data"            {u_corr.write_data* u_corr.corr_mem_addr*}
    "builder evaluation"                {u_build.total* u_build.product_*}
    "clipped count"                     {u_regs.clipped_count*}
    "transmit input registers"          {u_act.stage1_*}
}
set failures 0
foreach {name patterns} $classes {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set data [get_pins -quiet -of_objects $cell -filter "name == D"]
            if {[llength $data]} { lappend pins {*}$data }
        }
    }
    if {![llength $pins]} {
        puts "class_slack: FAIL: no register matches $patterns"
        incr failures
        continue
    }
    set worst [worst_of [find_timing_paths -to $pins -path_delay max]]
    puts [format "class_slack: %-34s %5d endpoints, worst %7.1f ps" $name [llength $pins] $worst]

    # Write the class's worst path in full where a report is asked for
    if {[info exists ::env(CLASS_REPORT)]} {
        set channel [open $::env(CLASS_REPORT) a]
        puts $channel "class: $name"
        close $channel
        report_checks -to $pins -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(CLASS_REPORT)
    }
}

# Port paths against their budgets
foreach {name from to} {
    "tx_in to stage 1"    {tx_in_*}  {}
    "fb_in to registers"  {fb_in_*}  {}
    "stage 9 to tx_out"   {}         {tx_out_*}
} {
    if {$from ne ""} {
        set paths [find_timing_paths -from [get_ports $from] -path_delay max]
    } else {
        set paths [find_timing_paths -to [get_ports $to] -path_delay max]
    }
    puts [format "class_slack: %-34s worst %7.1f ps" $name [worst_of $paths]]
}
if {$failures} { exit 1 }
