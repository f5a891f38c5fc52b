# Floorplan, macros, pins, taps, power grid and scan flops

source flow/setup.tcl

read_verilog $synth_dir/dpd.v
link_design dpd
read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells with their scan twins, and macros
set db [ord::get_db]
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin ""
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    if {$twin ne ""} { set master $twin }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "flow: cells %.1f um2 with scan twins, macros %.1f um2" $cell_area $macro_area]

# Size the core at the planned utilization
# Taps come out of the first try and are counted in the second.
set utilization 0.52
set aspect 1.4
set margin [setting core_margin 2.16]
set tap_master ""
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP" && [string match *_R [$master getName]]} { set tap_master $master }
    }
}
if {$tap_master eq ""} { error "flow: no well tap cell in the libraries" }
set site [$tap_master getSite]
set halo 1.08
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc size_core {area} {
    set width [expr {sqrt($area * $::aspect)}]
    set height [expr {$area / $width}]
    set width [expr {round($width / $::site_width) * $::site_width}]
    set height [expr {round($height / $::row_height) * $::row_height}]
    list $width $height
}

proc make_core {width height} {
    set right [expr {$::margin + $width}]
    set top [expr {$::margin + $height}]
    initialize_floorplan -site [$::site getName] \
        -die_area [list 0 0 [expr {$right + $::margin}] [expr {$top + $::margin}]] \
        -core_area [list $::margin $::margin $right $top]
    source $::kit/make_tracks.tcl
    source $::kit/layers.tcl
}

proc by_name {a b} {
    string compare [$a getName] [$b getName]
}

# Place macros from the data flow
# Coordinates follow the plan's core of 162.5 x 116 um and scale with the core,
# unless the level's settings give them.
proc place_macros {width height} {
    set x_scale [expr {$width / 162.5}]
    set y_scale [expr {$height / 116.0}]
    set tables {}
    set captures {}
    set results {}
    foreach inst [$::block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeram7_64x28 { lappend tables $inst }
            fakeram_256x64 { lappend captures $inst }
            fakeram7_128x64 { lappend results $inst }
        }
    }
    if {[llength $tables] != 6 || [llength $captures] != 4 || [llength $results] != 1} {
        error "flow: expected 6, 4 and 1 macros, found [llength $tables], [llength $captures] and [llength $results]"
    }
    foreach inst [concat $tables $captures $results] { $inst setPlacementStatus PLACED }

    # Stack the gain tables west of centre, banks of a tap together
    set tables [lsort -command by_name $tables]
    set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($::dbu)}]
    set pitch [expr {$table_height + 2 * $::halo}]
    set column_x [expr {$::margin + [lindex [setting table_column [list [expr {30.0 * $x_scale}] [expr {45.0 * $x_scale}]]] 0]}]
    set column_top [expr {$::margin + $height / 2 + (6 * $pitch - 2 * $::halo) / 2}]
    set index 0
    foreach inst $tables {
        incr index
        set y [expr {$column_top - $index * $pitch + 2 * $::halo}]
        place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation R0
    }

    # Pair the capture macros on the south edge, pins facing into each channel
    # The pairs stand back to back, one halo apart, so no short rows are left between them.
    set capture_width [expr {[[[lindex $captures 0] getMaster] getWidth] / double($::dbu)}]
    set channel 12.0
    set pair_width [expr {2 * $capture_width + $channel}]
    set transmit {}
    set feedback {}
    foreach inst [lsort -command by_name $captures] {
        if {[string match *tx* [$inst getName]]} { lappend transmit $inst }
        if {[string match *fb* [$inst getName]]} { lappend feedback $inst }
    }
    if {[llength $transmit] != 2 || [llength $feedback] != 2} {
        error "flow: the capture macros are not two transmit and two feedback memories"
    }
    set column_right [expr {$column_x + [[[lindex $tables 0] getMaster] getWidth] / double($::dbu)}]
    set east_x [expr {$::margin + [lindex [setting capture_span [list [expr {52.0 * $x_scale}] [expr {148.0 * $x_scale}]]] 1] - $pair_width}]
    set west_x [expr {$east_x - 2 * $::halo - $pair_width}]
    if {$west_x < $column_right + 2 * $::halo} {
        error "flow: the capture pairs do not fit east of the gain tables"
    }
    set pairs [list $west_x $transmit $east_x $feedback]
    foreach {x pair} $pairs {
        place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $::margin] -orientation MY
        place_macro -macro_name [[lindex $pair 1] getName] -location [list [expr {$x + $capture_width + $channel}] $::margin] -orientation R0
    }

    # Put the correlation memory on the east edge, facing the solver
    set result [lindex $results 0]
    set result_width [expr {[[$result getMaster] getWidth] / double($::dbu)}]
    place_macro -macro_name [$result getName] -location [list [expr {$::margin + $width - $result_width}] [expr {$::margin + [lindex [setting result_span [list [expr {55.0 * $y_scale}] [expr {77.0 * $y_scale}]]] 0]}]] -orientation R0

    foreach inst [concat $tables $captures $results] { $inst setPlacementStatus FIRM }
}

proc insert_taps {} {
    tapcell -distance 25 -tapcell_master [$::tap_master getName] -endcap_master [$::tap_master getName] \
        -halo_width_x $::halo -halo_width_y $::halo
}

proc measure_taps {} {
    set total 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} { set total [expr {$total + [master_area $master]}] }
    }
    return $total
}

# Hold the outline frozen at RTL freeze
# The core was sized at 52% on the frozen scan netlist, and later netlists
# keep its size, so a change shows as a change of utilization.
set frozen_core [setting core_size {165.186 117.990}]

set tap_area 0.0
set tries {1 2}
if {[llength $frozen_core]} { set tries {1} }
foreach try $tries {
    if {[llength $frozen_core]} {
        lassign $frozen_core core_width core_height
    } else {
        lassign [size_core [expr {($cell_area + $macro_area + $tap_area) / $utilization}]] core_width core_height
    }
    make_core $core_width $core_height
    place_macros $core_width $core_height
    insert_taps
    set tap_area [measure_taps]
    set used [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
    puts [format "flow: try %d, core %.3f x %.3f um, taps %.1f um2, utilization %.2f%%" $try $core_width $core_height $tap_area [expr {100 * $used}]]
    if {abs($used - $utilization) < 0.002} break
    if {$try == 1 && [llength $tries] > 1} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
        }
    }
}

save_stage 1_1_macros

# Place pins on their planned edges
source flow/pins.tcl

# Build the power grid
source flow/pdn.tcl

save_stage 1_2_grid

# Swap flops for scan flops
source flow/scan_swap.tcl

check_design
save_stage 1_floorplan
report_design_area
