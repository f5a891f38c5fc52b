# ECO step 1: the patch on spare cells

read_db $start_db
set block [ord::get_db_block]

record_start $flow_dir/eco3_start

set patch [read_gate_netlist $patch_netlist]
puts "eco3: patch of [llength [dict get $patch cells]] cells, [dict size [dict get $patch ports]] ports"

proc register_net {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco3: no register $name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco3: $name/$pin is open" }
    return $net
}

# Leaves of the address decode: the registers of the core's access
set leaves [dict create]
set variables {}
for {set bit 0} {$bit < 8} {incr bit} {
    dict set leaves [register_net "u_xing.access_addr\[$bit\]\$_DFFE_PP_" QN] [list $bit 1]
    lappend variables "a$bit"
}
dict set leaves [register_net {u_xing.access_valid$_SDFF_PP0_} QN] {8 1}
dict set leaves [register_net {u_xing.access_write$_DFFE_PP_} QN] {9 1}
lappend variables valid write
set address "(\$v(a7) << 7) | (\$v(a6) << 6) | (\$v(a5) << 5) | (\$v(a4) << 4) | (\$v(a3) << 3) | (\$v(a2) << 2) | (\$v(a1) << 1) | \$v(a0)"

# Check that the read register loads only on a performed access
# Its clock gate's enable must be access_valid, so its data pin matters
# only while a read or write is performed.
set register {u_regs.access_rdata[3]$_DFFE_PP_}
set gate [[driver_term [register_net $register CLK]] getInst]
if {![string match ICG* [[$gate getMaster] getName]]} { error "eco3: $register has no clock gate" }
set enable_table [cone_function [[$gate findITerm ENA] getNet] $leaves 4]
if {$enable_table ne [table_of $variables {$v(valid)}]} { error "eco3: the clock gate of $register is not enabled by access_valid" }
puts "eco3: $register loads only with access_valid, by [$gate getName]"

# Find the STATUS read decode by its function
# It is the net that is low exactly on a read of address 0x02, whatever
# access_valid is, and its driver's inputs are the patch's decode terms.
set decode_table [table_of $variables "!(($address) == 2 && !\$v(write))"]
set decode ""
foreach net [fanout_nets $leaves 4] {
    if {[cone_function $net $leaves 6] eq $decode_table} {
        set decode $net
        break
    }
}
if {$decode eq ""} { error "eco3: no net of the layout decodes a STATUS read" }
set decode_gate [[driver_term $decode] getInst]
set terms {}
foreach pin {A B C D} {
    set term [$decode_gate findITerm $pin]
    if {$term eq "NULL"} { error "eco3: the decode [$decode getName] is not driven by a four-input gate" }
    lappend terms [$term getNet]
}
set term_tables [lmap net $terms { cone_function $net $leaves 5 }]
set any_term {}
for {set index 0} {$index < [llength $decode_table]} {incr index} {
    lappend any_term [expr {[tcl::mathop::+ {*}[lmap table $term_tables { lindex $table $index }]] > 0}]
}
if {$any_term ne $decode_table} { error "eco3: the inputs of [$decode_gate getName] do not OR to the decode" }
puts "eco3: STATUS read decode [$decode getName] from [$decode_gate getName] ([[$decode_gate getMaster] getName])"
foreach net $terms { puts "eco3:   term [$net getName], wire on [wire_layers $net]" }

# Tap each count bit at its QN, or after the 1.1 inverter where the patch's RTL says so
# A tap is rerouted, so neither net may reach above M4, which keeps M5 to M7
# unchanged. The RTL takes a bit after the inverter where its QN reaches M5
# or carries the count's own carry path.
set channel [open $patch_source]
set source [read $channel]
close $channel
if {![regexp {TAP_AFTER_INVERTER = 16'b([01_]+);} $source -> pattern]} { error "eco3: $patch_source names no TAP_AFTER_INVERTER" }
set pattern [string map {_ ""} $pattern]
set tap_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set qn [register_net "u_regs.clipped_count\[$bit\]\$_SDFFE_PP0P_" QN]
    set net $qn
    set after [string index $pattern end-$bit]
    if {$after} {
        set net ""
        foreach term [$qn getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} { set net [[$inst findITerm Y] getNet] }
        }
        if {$net eq ""} { error "eco3: count bit $bit has no inverter after QN" }
    }
    if {[top_level $net] > 4} { error "eco3: the tap of count bit $bit, [$net getName], reaches above M4" }
    lappend tap_nets $net
    puts "eco3: count bit $bit tapped at [$net getName], [expr {$after ? {after the inverter} : {QN}}], wire on [wire_layers $net]"
}

# Map the patch's ports to nets of the layout
set port_nets [dict create]
for {set bit 0} {$bit < 16} {incr bit} { dict set port_nets "clipped_count_tap\[$bit\]" [lindex $tap_nets $bit] }
for {set index 0} {$index < 4} {incr index} { dict set port_nets "status_decode_terms\[$index\]" [lindex $terms $index] }
set data_net [register_net $register D]
dict set port_nets read_data_next $data_net
set status_net [odb::dbNet_create $block eco3_read_data_3]
dict set port_nets read_data_status $status_net
dict for {port range} [dict get $patch ports] {
    lassign $range direction msb lsb
    set bits [list $port]
    if {$msb ne ""} {
        set bits {}
        for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend bits "$port\[$bit\]" }
    }
    foreach bit $bits {
        if {![dict exists $port_nets $bit]} { error "eco3: no net for the patch port $bit" }
    }
}

# Points that each patch cell connects to
# A port net counts at its pins' nearest point to the register tapped,
# estimated here by its driver; internal nets join the cells' own places.
proc net_point {net} {
    set term [driver_term $net]
    if {$term eq ""} { error "eco3: [$net getName] has no driver" }
    inst_centre [$term getInst]
}
set cell_nets [dict create]
foreach cell [dict get $patch cells] {
    lassign $cell master name pins
    dict set cell_nets $name $pins
}
set fixed_points [dict create]
dict for {port net} $port_nets {
    if {$port eq "read_data_status"} {
        dict set fixed_points $port [inst_centre [$block findInst $register]]
    } else {
        dict set fixed_points $port [net_point $net]
    }
}

# Estimate each cell's place as the mean of what it connects to
set estimate [dict create]
set points [dict values $fixed_points]
set mean [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
dict for {name pins} $cell_nets { dict set estimate $name $mean }
proc connected_points {name pins place} {
    set points {}
    dict for {pin net_name} $pins {
        if {[dict exists $::fixed_points $net_name]} { lappend points [dict get $::fixed_points $net_name] }
        dict for {other other_pins} $::cell_nets {
            if {$other eq $name} continue
            if {$net_name in [dict values $other_pins]} { lappend points [dict get $place $other] }
        }
    }
    return $points
}
for {set pass 0} {$pass < 20} {incr pass} {
    dict for {name pins} $cell_nets {
        set points [connected_points $name $pins $estimate]
        dict set estimate $name [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    }
}

# Assign each cell to the free spare that costs the least wire
# Cells nearest the taps go first. A spare of the cell's own kind is taken
# unless a stand-in lies more than 5 um of wire nearer. A used spare's tie
# net is rerouted, so clusters whose tie net reaches above M4 are passed over.
set free [dict create]
set passed [dict create]
dict for {kind spares} [free_spares] {
    foreach inst $spares {
        regexp {^(spare_c\d+)_} [$inst getName] -> cluster
        if {[top_level [$block findNet ${cluster}_low]] > 4} {
            dict set passed $cluster 1
        } else {
            dict lappend free $kind $inst
        }
    }
}
puts "eco3: clusters passed over, as their tie net reaches above M4: [lsort [dict keys $passed]]"
set order [lsort -integer -index 1 [lmap cell [dict get $patch cells] {
    lassign $cell master name
    set nearest [lindex [lsort -integer [lmap p [dict values $fixed_points] { distance $p [dict get $estimate $name] }]] 0]
    list $name $nearest
}]]
set place $estimate
set assignment [dict create]
foreach item $order {
    set name [lindex $item 0]
    set master [lindex [lsearch -inline -index 1 [dict get $patch cells] $name] 0]
    if {![dict exists $spare_forms $master]} { error "eco3: no spare kind stands in for $master" }
    set best ""
    foreach form [dict get $spare_forms $master] {
        lassign $form kind pin_map ties
        if {![dict exists $free $kind]} continue
        set penalty [expr {[llength $ties] ? 5000 : 0}]
        foreach inst [dict get $free $kind] {
            set cost [expr {[spare_cost $inst [connected_points $name [dict get $cell_nets $name] $place]] + $penalty}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $form] }
        }
    }
    if {$best eq ""} { error "eco3: no free spare for $name ($master)" }
    lassign $best cost inst form
    set kind [lindex $form 0]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    dict set assignment $name [list $inst $form]
    dict set place $name [inst_centre $inst]
}

# Improve the assignment by moves to free spares and swaps of like cells
# Each pass takes any change that shortens the cell's wire, until none does.
proc placement_cost {name inst form} {
    set cost [spare_cost $inst [connected_points $name [dict get $::cell_nets $name] $::place]]
    expr {$cost + ([llength [lindex $form 2]] ? 5000 : 0)}
}
for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    foreach cell [dict get $patch cells] {
        lassign $cell master name
        lassign [dict get $assignment $name] inst form
        set current [placement_cost $name $inst $form]
        set best ""
        foreach candidate_form [dict get $spare_forms $master] {
            set kind [lindex $candidate_form 0]
            if {![dict exists $free $kind]} continue
            foreach candidate [dict get $free $kind] {
                set gain [expr {$current - [placement_cost $name $candidate $candidate_form]}]
                if {$gain > 0 && ($best eq "" || $gain > [lindex $best 0])} { set best [list $gain $candidate $candidate_form] }
            }
        }
        if {$best eq ""} continue
        lassign $best gain candidate candidate_form
        set old_kind [lindex $form 0]
        set new_kind [lindex $candidate_form 0]
        dict set free $new_kind [lsearch -all -inline -not -exact [dict get $free $new_kind] $candidate]
        dict lappend free $old_kind $inst
        dict set assignment $name [list $candidate $candidate_form]
        dict set place $name [inst_centre $candidate]
        incr improved
    }
    foreach first [dict get $patch cells] {
        foreach second [dict get $patch cells] {
            lassign $first master name
            lassign $second other_master other
            if {$name >= $other || $master ne $other_master} continue
            lassign [dict get $assignment $name] inst form
            lassign [dict get $assignment $other] other_inst other_form
            set before [expr {[placement_cost $name $inst $form] + [placement_cost $other $other_inst $other_form]}]
            dict set place $name [inst_centre $other_inst]
            dict set place $other [inst_centre $inst]
            set after [expr {[placement_cost $name $other_inst $other_form] + [placement_cost $other $inst $form]}]
            if {$after < $before} {
                dict set assignment $name [list $other_inst $other_form]
                dict set assignment $other [list $inst $form]
                incr improved
            } else {
                dict set place $name [inst_centre $inst]
                dict set place $other [inst_centre $other_inst]
            }
        }
    }
    if {!$improved} break
}
set total 0
foreach cell [dict get $patch cells] {
    set name [lindex $cell 1]
    incr total [spare_cost [lindex [dict get $assignment $name] 0] [connected_points $name [dict get $cell_nets $name] $place]]
}
puts [format "eco3: assignment settled after %d passes, %.1f um of wire by the estimate" [expr {$pass + 1}] [expr {$total / 1000.0}]]

# Connect the spares
# Each used spare's inputs leave the tie-low net, but for those that its form
# keeps there.
set touched [dict create]
proc touch {net} { dict set ::touched $net 1 }
proc patch_net {net_name} {
    if {[dict exists $::port_nets $net_name]} { return [dict get $::port_nets $net_name] }
    set full [database_name "eco3$net_name"]
    set net [$::block findNet $full]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $full] }
    return $net
}
set used {}
foreach cell [dict get $patch cells] {
    lassign $cell master name pins
    lassign [dict get $assignment $name] inst form
    lassign $form kind pin_map ties
    regexp {^(spare_c\d+)_} [$inst getName] -> cluster
    set low [$block findNet ${cluster}_low]
    $inst setDoNotTouch 0
    $low setDoNotTouch 0
    touch $low
    dict for {patch_pin spare_pin} $pin_map {
        set term [$inst findITerm $spare_pin]
        set net [patch_net [dict get $pins $patch_pin]]
        $term disconnect
        $term connect $net
        touch $net
    }
    foreach spare_pin $ties {
        if {[[$inst findITerm $spare_pin] getNet] ne $low} { error "eco3: [$inst getName]/$spare_pin is not on $low" }
    }
    $inst setDoNotTouch 1
    $low setDoNotTouch 1
    lappend used $inst
    set connections [connected_points $name $pins $place]
    set far [lindex [lsort -integer [lmap point $connections { distance [inst_centre $inst] $point }]] end]
    puts [format "eco3: %-6s %-20s on %-20s %-6s farthest connection %6.2f um" $name $master [$inst getName] \
        [expr {[llength $ties] ? "tied" : ""}] [expr {$far / 1000.0}]]
}

# Move the read register's data pin to the patch
set data_pin [[$block findInst $register] findITerm D]
$data_pin disconnect
$data_pin connect $status_net
touch $data_net
touch $status_net
puts "eco3: [$data_pin getName] moved from [$data_net getName] to [$status_net getName]"

# Take the wires off every touched net
# Their shapes before are kept, to name the layers that the ECO changes.
set channel [open $flow_dir/eco3_start.shapes w]
foreach net [dict keys $touched] { puts $channel [list [$net getName] [layer_shapes $net]] }
close $channel
set destroyed 0
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco3: used [llength $used] spares; took the wires off $destroyed nets, [dict size $touched] nets to route"
remember_names eco3_cells [lmap inst $used { $inst getName }]
remember_names eco3_nets [lmap net [dict keys $touched] { $net getName }]
save_stage eco3_1_edit
