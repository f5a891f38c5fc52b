# ECO step 1: the netlist edit

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record the released cells and wires for the final comparison
set channel [open $flow_dir/eco1_start.cells w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel
set channel [open $flow_dir/eco1_start.wires w]
dict for {name signature} [wire_signatures] { puts $channel [list $name {*}$signature] }
close $channel
puts "eco1: recorded [llength [$block getInsts]] cells and their wires"

set patch [read_gate_netlist $patch_netlist]
puts "eco1: patch of [llength [dict get $patch cells]] cells, [dict size [dict get $patch ports]] ports"

# Name the patch's registers as the 1.1 netlist does
set register_scope {stage8_clip u_act tx_out_clip u_act clipped_count u_regs}
proc patch_name {name} {
    if {[regexp {^(\w+)(\[\d+\])?\$} $name -> base]} {
        if {![dict exists $::register_scope $base]} { error "eco1: no scope for the register $name" }
        return [dict get $::register_scope $base].$name
    }
    return "eco1$name"
}

# Check the register names against the 1.1 netlist
set channel [open $reference_netlist]
set reference [read $channel]
close $channel
set registers 0
foreach cell [dict get $patch cells] {
    lassign $cell master name
    if {![string match DFF* $master]} continue
    set full [patch_name $name]
    if {[string first "\\$full " $reference] < 0} { error "eco1: the 1.1 netlist has no register $full" }
    incr registers
}
unset reference
puts "eco1: the $registers patch registers carry names of the 1.1 netlist"

# Find a register's output or data net in the released layout
proc register_net {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no register $name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: $name/$pin is open" }
    return $net
}

# Check that the read data and unmapped registers load only with access_valid
# Their 1.0 data then stays valid for the patch to extend.
set access_valid_output [register_net {u_xing.access_valid$_SDFF_PP0_} QN]
set read_registers {}
for {set bit 0} {$bit < 16} {incr bit} { lappend read_registers "u_regs.access_rdata\[$bit\]\$_DFFE_PP_" }
lappend read_registers {u_regs.access_unmapped$_DFFE_PP_}
foreach name $read_registers {
    set gate [[driver_term [register_net $name CLK]] getInst]
    set enable_driver [driver_term [[$gate findITerm ENA] getNet]]
    set inverter [$enable_driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match INV* [[$inverter getMaster] getName]]
        || [[$inverter findITerm A] getNet] ne $access_valid_output} {
        error "eco1: $name is not loaded by access_valid"
    }
}
puts "eco1: the 17 read registers load on access_valid"

# Map the patch's ports to nets of the released layout
set port_nets [dict create]
for {set bit 0} {$bit < 60} {incr bit} {
    foreach part {i q} {
        dict set port_nets "stage7_pair_${part}_n\[$bit\]" [register_net "u_act.stage7_pair_${part}\[$bit\]\$_DFF_P_" QN]
    }
}
dict set port_nets stage7_bypass_n [register_net {u_act.stage7_bypass$_DFF_P_} QN]
dict set port_nets tx_out_valid_n [register_net {u_act.tx_out_valid$_DFF_P_} QN]
dict set port_nets access_valid_n $access_valid_output
dict set port_nets access_write_n [register_net {u_xing.access_write$_DFFE_PP_} QN]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "access_addr_n\[$bit\]" [register_net "u_xing.access_addr\[$bit\]\$_DFFE_PP_" QN]
}

# Give the read registers new data nets, and the old ones to the patch
set data_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
    set register "u_regs.access_rdata\[$bit\]\$_DFFE_PP_"
    dict set port_nets "read_data_next\[$bit\]" [register_net $register D]
    set net [odb::dbNet_create $block "eco1_read_data_$bit"]
    dict set port_nets "read_data_clipped\[$bit\]" $net
    lappend data_pins [[$block findInst $register] findITerm D] $net
}
dict set port_nets unmapped_next [register_net {u_regs.access_unmapped$_DFFE_PP_} D]
set net [odb::dbNet_create $block eco1_unmapped]
dict set port_nets unmapped_clipped $net
lappend data_pins [[$block findInst {u_regs.access_unmapped$_DFFE_PP_}] findITerm D] $net

# Hold the clocks and the reset on nets of their own until placement picks the leaves
foreach port {clk clk_act rst_n} {
    dict set port_nets $port [odb::dbNet_create $block "eco1_hook_$port"]
}

# Check that every port bit has a net
dict for {port range} [dict get $patch ports] {
    lassign $range direction msb lsb
    if {$msb eq ""} {
        set bits [list $port]
    } else {
        set bits {}
        for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend bits "$port\[$bit\]" }
    }
    foreach bit $bits {
        if {![dict exists $port_nets $bit]} { error "eco1: no net for the patch port $bit" }
    }
}

# Add the patch's cells
# Registers take their scan twin at once, with the scan input on their own
# output until the chains are stitched after placement.
proc patch_net {name} {
    if {[dict exists $::port_nets $name]} { return [dict get $::port_nets $name] }
    set net_name [database_name "eco1$name"]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    return $net
}
set added {}
set counts [dict create]
foreach cell [dict get $patch cells] {
    lassign $cell master_name name pins
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} $master_name -> size flavour]} {
        set master_name SDFHx${size}_ASAP7_75t_$flavour
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1: no master $master_name" }
    set inst [odb::dbInst_create $block $master [database_name [patch_name $name]]]
    foreach {pin net_name} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} { error "eco1: $master_name has no pin $pin" }
        $term connect [patch_net $net_name]
    }
    if {[string match SDFH* $master_name]} {
        [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    }
    lappend added $inst
    dict incr counts $master_name
}
puts "eco1: added [llength $added] cells"
dict for {master count} $counts { puts [format "eco1:   %-26s %3d" $master $count] }

# Move the 17 data pins to the patch
foreach {term net} $data_pins {
    $term disconnect
    $term connect $net
}
puts "eco1: moved [expr {[llength $data_pins] / 2}] data pins to the patch"

remember_names eco1_cells [lmap inst $added { $inst getName }]
global_connect
save_stage eco1_1_edit
