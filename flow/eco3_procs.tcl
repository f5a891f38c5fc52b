# Procedures of the release 1.3 metal-only ECO

# Shapes of a net's wire
# Each is {via VIA X Y} at the via's origin or {wire LAYER LEFT BOTTOM RIGHT TOP}.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set result {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend result [list via $via {*}[$shape getViaXY]]
        } else {
            lappend result [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $result
}

# Routing layers that a net's wire holds, by name
proc wire_layers {net} {
    dict keys [layer_shapes $net]
}

# Highest routing level that a net's wire reaches, 0 for none
proc top_level {net} {
    set top 0
    foreach name [wire_layers $net] {
        set layer [[[ord::get_db] getTech] findLayer $name]
        if {[$layer getType] eq "ROUTING"} { set top [expr {max($top, [$layer getRoutingLevel])}] }
    }
    return $top
}

# Shapes of a net's wire on each layer, for comparing a net before and after
proc layer_shapes {net} {
    set result [dict create]
    foreach item [wire_shapes $net] {
        if {[lindex $item 0] eq "via"} {
            lassign $item - via x y
            foreach box [$via getBoxes] {
                dict lappend result [[$box getTechLayer] getName] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lassign $item - layer left bottom right top
            dict lappend result [$layer getName] [list $left $bottom $right $top]
        }
    }
    dict map {layer boxes} [lsort -stride 2 -index 0 $result] { lsort -unique $boxes }
}

# Layers on which two sets of layer shapes differ
proc changed_layers {before after} {
    set layers {}
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
        if {$old ne $new} { lappend layers $layer }
    }
    return $layers
}

# Record the released cells and wires for the final comparison
proc record_start {prefix} {
    set block [ord::get_db_block]
    set channel [open $prefix.cells w]
    foreach inst [$block getInsts] {
        puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    close $channel
    set channel [open $prefix.wires w]
    dict for {name signature} [wire_signatures] { puts $channel [list $name {*}$signature] }
    close $channel
    puts "eco3: recorded [llength [$block getInsts]] cells and their wires"
}

# A record of the start as a dict from a name to the rest of its line
proc read_start {file} {
    set records [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} { dict set records [lindex $line 0] [lrange $line 1 end] }
    close $channel
    return $records
}

# Function of a net over register outputs, by exhaustive evaluation
# leaves maps each leaf net to its variable's index and whether the net
# carries the variable inverted (a QN net). Returns the truth table as a list
# over every assignment of the variables, or an empty list when the net's cone
# reaches a register or port that is not a leaf within depth gates.
proc cone_function {net leaves depth} {
    set order {}
    if {![cone_order $net $leaves $depth order]} { return {} }
    set count [dict size $leaves]
    set table {}
    for {set assignment 0} {$assignment < (1 << $count)} {incr assignment} {
        set values [dict create]
        dict for {leaf place} $leaves {
            lassign $place index inverted
            dict set values $leaf [expr {(($assignment >> $index) & 1) ^ $inverted}]
        }
        foreach term $order {
            set inst [$term getInst]
            array unset pin
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set pin([[$input getMTerm] getName]) [dict get $values [$input getNet]] }
            }
            dict set values [$term getNet] [expr [cell_function [[$inst getMaster] getName] [[$term getMTerm] getName]] ? 1 : 0]
        }
        lappend table [dict get $values $net]
    }
    return $table
}

# Output pins of a net's cone, inputs first
proc cone_order {net leaves depth order_name} {
    upvar $order_name order
    if {[dict exists $leaves $net]} { return 1 }
    if {$depth == 0} { return 0 }
    set term [driver_term $net]
    if {$term eq ""} { return 0 }
    if {[lsearch -exact $order $term] >= 0} { return 1 }
    set inst [$term getInst]
    if {[[$inst getMaster] isSequential]} { return 0 }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set input_net [$input getNet]
        if {$input_net eq "NULL" || ![cone_order $input_net $leaves [expr {$depth - 1}] order]} { return 0 }
    }
    lappend order $term
    return 1
}

# Liberty function of a cell's output as a Tcl expression over pin(NAME)
proc cell_function {master pin} {
    global cell_functions
    if {![info exists cell_functions($master/$pin)]} {
        set ports [get_lib_pins -quiet */$master/$pin]
        if {$ports eq ""} { error "eco3: no Liberty pin $master/$pin" }
        set function [get_property [lindex $ports 0] function]
        if {$function eq ""} { error "eco3: $master/$pin has no function" }
        set expression [string map {* " && " + " || " ^ " ^ "} $function]
        set cell_functions($master/$pin) [regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {$pin(\1)}]
    }
    return $cell_functions($master/$pin)
}

# Truth table of an expression over the variables, with $v(NAME) for each
proc table_of {variables expression} {
    set table {}
    for {set assignment 0} {$assignment < (1 << [llength $variables])} {incr assignment} {
        array unset v
        set index 0
        foreach name $variables {
            set v($name) [expr {($assignment >> $index) & 1}]
            incr index
        }
        lappend table [expr $expression ? 1 : 0]
    }
    return $table
}

# Nets of the combinational fanout of the leaves, up to depth gates away
proc fanout_nets {leaves depth} {
    set found [dict create]
    set frontier [dict keys $leaves]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[[$inst getMaster] isSequential]} continue
                foreach output [$inst getITerms] {
                    set output_net [$output getNet]
                    if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $found $output_net]} {
                        dict set found $output_net 1
                        lappend next $output_net
                    }
                }
            }
        }
        set frontier $next
    }
    lsort -command compare_names [dict keys $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# Spare pins for each patch cell kind
# A spare of another kind stands in with its unused inputs on the cluster's
# tie-low net: an OAI or AOI for a NAND2, and an XNOR2 for an inverter. A
# stand-in that needs a high input is left out, since the spare tie-high
# cell's output is open in 1.2 and would join the netlist as a new cell.
# Each entry is a spare kind, its pin for each patch pin, and its tied pins.
set spare_forms {
    INVx1_ASAP7_75t_R   {{inv {A A Y Y} {}} {xnor2 {A A Y Y} {B}}}
    BUFx2_ASAP7_75t_R   {{buf {A A Y Y} {}}}
    NAND2x1_ASAP7_75t_R {{nand2 {A A B B Y Y} {}} {oai21 {A A1 B B Y Y} {A2}} {oai22 {A A1 B B1 Y Y} {A2 B2}}
                         {aoi21 {A A1 B A2 Y Y} {B}} {aoi22 {A A1 B A2 Y Y} {B1 B2}}}
    NOR2x1_ASAP7_75t_R  {{nor2 {A A B B Y Y} {}}}
    AOI21x1_ASAP7_75t_R {{aoi21 {A1 A1 A2 A2 B B Y Y} {}}}
    OAI21x1_ASAP7_75t_R {{oai21 {A1 A1 A2 A2 B B Y Y} {}}}
    AOI22x1_ASAP7_75t_R {{aoi22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
    OAI22x1_ASAP7_75t_R {{oai22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
    AO22x1_ASAP7_75t_R  {{ao22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}}
    XOR2x2_ASAP7_75t_R  {{xor2 {A A B B Y Y} {}}}
    XNOR2x2_ASAP7_75t_R {{xnor2 {A A B B Y Y} {}}}
}

# Unused spares of the layout: every input on its cluster's tie-low net and the output open
# Returns a dict from kind to a list of instances.
proc free_spares {} {
    set free [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spare_c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} continue
        set unused 1
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$term getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} { set unused 0 }
            } elseif {$net ne "NULL"} {
                set unused 0
            }
        }
        if {$unused} { dict lappend free $kind $inst }
    }
    return $free
}

# Cost of a spare for a gate: Manhattan wire to each point it connects to
proc spare_cost {inst points} {
    set centre [inst_centre $inst]
    set cost 0
    foreach point $points { incr cost [distance $centre $point] }
    return $cost
}

# Hold every routed net but the given ones as special wiring
# The router then treats their shapes as fixed and leaves them exactly as they
# are, where it would otherwise reroute neighbours of the changed nets. The
# regular wires stay in the database and the special copies are taken out
# again by release_held_nets.
proc hold_routed_nets {changed} {
    set skip [dict create]
    foreach net $changed { dict set skip $net 1 }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $skip $net] || [$net getWire] eq "NULL"} continue
        set special [odb::dbSWire_create $net ROUTED]
        foreach item [wire_shapes $net] {
            if {[lindex $item 0] eq "via"} {
                lassign $item - via x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lassign $item - layer left bottom right top
                odb::dbSBox_create $special $layer $left $bottom $right $top NONE
            }
        }
        $net setSpecial
        lappend held $net
    }
    return $held
}

proc release_held_nets {held} {
    foreach net $held {
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
    }
}

# Write a DEF that the sign-off's nine-layer LEF reads
# The clock trunks' rule names only M1 to M7, which that LEF refuses. The rule
# keeps every layer's default width, so its wires are the same without it.
proc write_sign_off_def {path} {
    set block [ord::get_db_block]
    foreach rule [$block getNonDefaultRules] {
        foreach layer_rule [$rule getLayerRules] {
            set layer [$layer_rule getLayer]
            if {[$layer_rule getWidth] != [$layer getWidth]} {
                error "eco3: rule [$rule getName] widens [$layer getName], so the DEF can't drop it"
            }
        }
    }
    write_def $path
    set input [open $path]
    set output [open $path.new w]
    set in_rules 0
    set ruled 0
    while {[gets $input line] >= 0} {
        if {$in_rules} {
            if {$line eq "END NONDEFAULTRULES"} { set in_rules 0 }
            continue
        }
        if {[string match "NONDEFAULTRULES *" $line]} {
            set in_rules 1
            continue
        }
        incr ruled [regsub { \+ NONDEFAULTRULE \S+} $line {} line]
        regsub {^(\s*(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) \S+) (?:TAPER|TAPERRULE \S+) +} $line {\1 } line
        if {[regexp {NONDEFAULTRULE|TAPER} $line]} {
            close $input
            close $output
            error "eco3: the DEF keeps a rule in: $line"
        }
        puts $output $line
    }
    close $input
    close $output
    file rename -force $path.new $path
    puts "eco3: $path written without the rule of $ruled nets"
}
