# Spare cells of the layout

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set def_file $::env(CHECK_DEF)
set_thread_count 3

# Cluster mix, count, reach bound and macro halo, as planned in the
# specification, section "Spare cells (added in 1.2)"
set plan {
    inv     2   INVx1_ASAP7_75t_R
    buf     1   BUFx2_ASAP7_75t_R
    nand2   2   NAND2x1_ASAP7_75t_R
    nor2    2   NOR2x1_ASAP7_75t_R
    aoi21   1   AOI21x1_ASAP7_75t_R
    oai21   1   OAI21x1_ASAP7_75t_R
    aoi22   1   AOI22x1_ASAP7_75t_R
    oai22   1   OAI22x1_ASAP7_75t_R
    xor2    1   XOR2x2_ASAP7_75t_R
    xnor2   1   XNOR2x2_ASAP7_75t_R
    ao22    1   AO22x1_ASAP7_75t_R
    sdf     2   SDFHx1_ASAP7_75t_R
    tiehi   1   TIEHIx1_ASAP7_75t_R
    tielo   1   TIELOx1_ASAP7_75t_R
}
set cluster_count 45
set reach_limit 25.0
set halo 1.08
set kinds {}
foreach {kind count master} $plan {
    lappend kinds $kind
    set planned_count($kind) $count
    set planned_master($kind) $master
}

set failures 0
set failed_parts {}
set example_limit 5

proc fail {message} {
    puts "spares: FAIL: $message"
    exit 1
}

# Report the first few misses of a part
proc report_misses {part misses} {
    if {![llength $misses]} { return }
    foreach miss [lrange $misses 0 [expr {$::example_limit - 1}]] {
        puts "spares: FAIL: $miss"
    }
    if {[llength $misses] > $::example_limit} {
        puts "spares: FAIL: and [expr {[llength $misses] - $::example_limit}] more misses of the $part"
    }
    incr ::failures [llength $misses]
    lappend ::failed_parts $part
}

# Read the stack, cells and design
foreach file [list $kit/tech.lef $def_file] {
    if {![file exists $file]} { fail "$file is missing" }
}
read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
puts "spares: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $def_file" }
set dbu [$block getDbUnitsPerMicron]

# Sort the instances into spares, macros and standard cells
set spares {}
set macros {}
set cells {}
set unplanned {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name]} {
        if {[regexp {^spare_c([0-9]{2})_(?:(tielo)|([a-z0-9]+)_([0-9]+))$} $name -> cluster tie kind index]} {
            if {$tie ne ""} { set kind tielo }
            scan $cluster %d cluster
            if {($tie ne "" || ($kind in $kinds && $kind ne "tielo")) && $cluster < $cluster_count} {
                lappend spares $inst
                set spare_kind($name) $kind
                set spare_cluster($name) $cluster
                continue
            }
        }
        lappend unplanned "$name ([$master getName]) is named as a spare but is no planned kind or cluster"
        continue
    }
    set type [$master getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
        continue
    }
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [string match DECAP* [$master getName]]} continue
    lappend cells $inst
}
puts "spares: [llength $spares] instances named as spares, [llength $macros] macros, [llength $cells] other standard cells"

# Count the spares of each kind in each cluster
set wrong_masters {}
foreach inst $spares {
    set name [$inst getName]
    set kind $spare_kind($name)
    set key $spare_cluster($name),$kind
    if {![info exists held($key)]} { set held($key) 0 }
    incr held($key)
    set master [[$inst getMaster] getName]
    if {$master ne $planned_master($kind)} {
        lappend wrong_masters "$name is a $master, not a $planned_master($kind)"
    }
}
set mix_misses {}
set complete 0
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    set whole 1
    foreach kind $kinds {
        set found [expr {[info exists held($cluster,$kind)] ? $held($cluster,$kind) : 0}]
        if {![info exists total($kind)]} { set total($kind) 0 }
        incr total($kind) $found
        if {$found != $planned_count($kind)} {
            set whole 0
            lappend mix_misses [format "cluster %02d holds %d of %d %s" $cluster $found $planned_count($kind) $kind]
        }
    }
    incr complete $whole
}
foreach kind $kinds {
    set planned [expr {$planned_count($kind) * $cluster_count}]
    puts [format "spares: %-6s %3d of %3d (%s)" $kind $total($kind) $planned $planned_master($kind)]
}
puts "spares: $complete of $cluster_count clusters hold the planned mix"
report_misses "names" $unplanned
report_misses "masters" $wrong_masters
report_misses "cluster mix" $mix_misses

# Check each cluster's tie nets, driven by its own tie cell and loading its own spares only
# A tie-high net exists only once a fix has used the cluster's TIEHI spare.
set tie_misses {}
set tie_high_count 0
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    set tag [format c%02d $cluster]
    foreach {level cell pin} {low tielo L high tiehi_0 H} {
        set tie_name spare_${tag}_$level
        set tie_net [$block findNet $tie_name]
        if {$tie_net eq "NULL"} {
            if {$level eq "low"} { lappend tie_misses "tie net $tie_name is missing" }
            continue
        }
        set tie_level($tie_name) [expr {$level eq "high"}]
        set tie_cluster($tie_name) $cluster
        if {$level eq "high"} { incr tie_high_count }
        foreach bterm [$tie_net getBTerms] {
            lappend tie_misses "tie net $tie_name reaches the port [$bterm getName]"
        }
        set drivers {}
        foreach term [$tie_net getITerms] {
            set inst [$term getInst]
            set load "[$inst getName]/[[$term getMTerm] getName]"
            if {[$term isOutputSignal]} {
                lappend drivers $load
            } elseif {![info exists spare_cluster([$inst getName])] || $spare_cluster([$inst getName]) != $cluster} {
                lappend tie_misses "tie net $tie_name has the load $load, which is no spare of cluster $tag"
            }
        }
        if {[$block findInst spare_${tag}_$cell] eq "NULL" || $drivers ne [list "spare_${tag}_$cell/$pin"]} {
            lappend tie_misses "tie net $tie_name is driven by '$drivers', not by spare_${tag}_$cell/$pin alone"
        }
    }
}

# Sort the spares into used and unused by the loads on their outputs
set used {}
set unused {}
foreach inst $spares {
    set name [$inst getName]
    if {$spare_kind($name) eq "tielo"} continue
    set spare_used($name) 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getIoType] ne "OUTPUT"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set spare_used($name) 1 }
    }
    if {$spare_used($name)} {
        lappend used $inst
    } else {
        lappend unused $inst
    }
}
set used [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used]
puts "spares: [llength $used] of [expr {[llength $used] + [llength $unused]}] spares used"

# Check that every input of an unused spare is on its own tie-low net and every output is open
set inputs 0
set open_outputs 0
foreach inst $unused {
    set name [$inst getName]
    set cluster $spare_cluster($name)
    set tie_name [format spare_c%02d_low $cluster]
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$net_name eq ""} {
                lappend tie_misses "$name/[$mterm getName] is open, not on $tie_name"
            } elseif {$net_name ne $tie_name} {
                lappend tie_misses "$name/[$mterm getName] is on net $net_name, not on $tie_name"
            }
        }
    }
    incr open_outputs
}
puts "spares: $inputs inputs of unused spares checked against their tie nets, $open_outputs unused spare outputs open"

# Read the function of each used gate from Liberty
# Silence the reader's warnings on timing groups from the output ports of the full and half adders, which no spare uses.
if {[llength $used]} {
    suppress_message STA 1212
    foreach group {INVBUF SIMPLE AO OA} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
        if {[llength $files] != 1} { fail "no single $group RVT SS Liberty file under $platform/lib/NLDM" }
        read_liberty [lindex $files 0]
    }
}

# Turn a Liberty function into a Tcl expression over an array of pin values
# Liberty binds ^ tighter than * and * tighter than +, which Tcl's != & | keep.
proc function_expression {function inputs} {
    set expression {}
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01!*+^()]|\S} $function] {
        if {$token in {0 1 ! ( )}} {
            lappend expression $token
        } elseif {$token in {* + ^}} {
            lappend expression [dict get {* & + | ^ !=} $token]
        } elseif {$token in $inputs} {
            lappend expression "\$values($token)"
        } else {
            return -code error "'$token' in '$function' is no input of the cell"
        }
    }
    return [join $expression " "]
}

proc evaluate {expression pin_values} {
    array set values $pin_values
    return [expr $expression]
}

# Check every used spare: a combinational gate whose output has loads and whose function needs every untied input
set used_misses {}
set used_inputs 0
set tied_inputs 0
foreach inst $used {
    set name [$inst getName]
    set kind $spare_kind($name)
    set cluster $spare_cluster($name)
    set master [[$inst getMaster] getName]
    set pins {}
    set inputs {}
    set tied {}
    set free {}
    set output ""
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        set net [$term getNet]
        set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
        lappend pins "$pin=$net_name"
        if {[$mterm getIoType] ne "INPUT"} {
            set output $pin
            set output_net $net_name
            continue
        }
        lappend inputs $pin
        if {$net eq "NULL"} {
            lappend used_misses "$name/$pin is open"
        } elseif {[info exists tie_level($net_name)]} {
            incr tied_inputs
            if {$tie_cluster($net_name) == $cluster} {
                lappend tied $pin $tie_level($net_name)
            } else {
                lappend used_misses "$name/$pin is on net $net_name, the tie net of another cluster"
            }
        } elseif {[regexp {^spare_c[0-9]+_(low|high)$} $net_name]} {
            lappend used_misses "$name/$pin is on net $net_name, which is no tie net of a planned cluster"
        } else {
            incr used_inputs
            lappend free $pin
            set drivers [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { incr drivers }
            }
            if {!$drivers} { lappend used_misses "$name/$pin is on net $net_name, which has no driver" }
        }
    }
    puts "spares: used $name ($master) [join $pins { }]"
    if {$kind eq "sdf"} {
        lappend used_misses "$name is a flop and used, but a fix may use combinational spares only"
        continue
    }
    if {$kind eq "tiehi"} {
        if {$output_net ne [format spare_c%02d_high $cluster]} {
            lappend used_misses "$name/$output drives net $output_net, not [format spare_c%02d_high $cluster]"
        }
        continue
    }
    set port [lindex [get_lib_pins -quiet */$master/$output] 0]
    if {$port eq ""} { fail "no Liberty cell $master with pin $output for $name" }
    if {[catch {get_property $port function} function]} { set function [$port function] }
    if {$function eq ""} { fail "no Liberty function for $master/$output" }
    if {[catch {function_expression $function $inputs} expression]} { fail "$master/$output: $expression" }
    if {[llength $tied] != 2 * ([llength $inputs] - [llength $free])} continue

    # Hold the tied inputs and try each untied input in every state of the others
    set tie_text {}
    foreach {pin level} $tied { lappend tie_text "$pin tied [expr {$level ? "high" : "low"}]" }
    set tie_text [expr {[llength $tie_text] ? "with [join $tie_text {, }]" : "with no input tied"}]
    if {![llength $free]} {
        lappend used_misses "$name/$output is stuck at [evaluate $expression $tied], as every input is tied ($master, $output = $function)"
        continue
    }
    set results {}
    for {set state 0} {$state < 1 << [llength $free]} {incr state} {
        set values $tied
        set bit 0
        foreach pin $free { lappend values $pin [expr {($state >> $bit) & 1}]; incr bit }
        lappend results [evaluate $expression $values]
    }
    set bit 0
    foreach pin $free {
        set matters 0
        for {set state 0} {$state < 1 << [llength $free]} {incr state} {
            if {[lindex $results $state] != [lindex $results [expr {$state ^ (1 << $bit)}]]} { set matters 1 }
        }
        if {!$matters} {
            lappend used_misses "$name/$pin does not matter $tie_text ($master, $output = $function)"
        }
        incr bit
    }
}
puts "spares: [llength $used] used spares checked, $used_inputs inputs on functional nets, $tied_inputs on tie nets, $tie_high_count tie-high nets"
report_misses "tie-offs" $tie_misses
report_misses "used spares" $used_misses

# Rows by their lower edge
set core [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_orients {R0 {R0 MY} MY {R0 MY} MX {MX R180} R180 {MX R180}}

# Check placement, rows, macro halos and blockages
set place_misses {}
set halo_dbu [expr {round($halo * $dbu)}]
set keep_outs {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs "within $halo um of macro [$macro getName]" [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
set blockages 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs "on a placement blockage at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])" \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr blockages
}
set bin_width [expr {5 * $dbu}]
foreach inst $spares {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM LOCKED}} {
        lappend place_misses "$name is $status, not PLACED or FIXED"
        continue
    }
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
        lappend place_misses "$name lies outside the core"
    }
    set on_row 0
    if {[info exists rows($bottom)]} {
        foreach segment $rows($bottom) {
            lassign $segment row_left row_right row_top row_orient site
            if {$left >= $row_left && $right <= $row_right && $top == $row_top
                    && ($left - $row_left) % $site == 0 && [$inst getOrient] in [dict get $row_orients $row_orient]} {
                set on_row 1
                break
            }
        }
    }
    if {!$on_row} {
        lappend place_misses [format "%s at (%.3f, %.3f) %s is not on a row site" $name \
            [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [$inst getOrient]]
    }
    foreach {what keep_left keep_bottom keep_right keep_top} $keep_outs {
        if {$right > $keep_left && $left < $keep_right && $top > $keep_bottom && $bottom < $keep_top} {
            lappend place_misses "$name lies $what"
        }
    }
    for {set bin [expr {$left / $bin_width}]} {$bin <= $right / $bin_width} {incr bin} {
        lappend spare_bins($bottom,$bin) $inst
    }
}

# Check that no spare overlaps another instance
foreach inst [$block getInsts] {
    if {[info exists spare_kind([$inst getName])] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    set bottom [$box yMin]
    for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
        if {![info exists spare_bins($bottom,$bin)]} continue
        foreach spare $spare_bins($bottom,$bin) {
            set spare_box [$spare getBBox]
            if {[$box xMax] > [$spare_box xMin] && [$box xMin] < [$spare_box xMax] && [$box yMax] > [$spare_box yMin]
                    && [$box yMin] < [$spare_box yMax]} {
                lappend place_misses "[$spare getName] overlaps [$inst getName]"
            }
        }
    }
}
puts "spares: placement checked against [llength $macros] macro halos of $halo um, $blockages placement blockages and the rows"
report_misses "placement" [lsort -unique $place_misses]

# Find the worst distance from a cell to the nearest spare of one kind
# Centres are kept at twice their coordinates so that all arithmetic stays
# integer. Buckets are searched ring by ring until no unseen spare can be nearer.
proc reach_of {kind pitch candidates} {
    array set buckets {}
    set rings 0
    foreach inst $candidates {
        if {$::spare_kind([$inst getName]) ne $kind || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
        set box [$inst getBBox]
        set x [expr {[$box xMin] + [$box xMax]}]
        set y [expr {[$box yMin] + [$box yMax]}]
        lappend buckets([expr {$x / $pitch}],[expr {$y / $pitch}]) $x $y [$inst getName]
    }
    if {![array size buckets]} { return {} }
    set die [$::block getDieArea]
    set rings [expr {2 * max([$die dx], [$die dy]) / $pitch + 2}]
    set worst -1
    foreach {x y cell} $::cell_centres {
        set column [expr {$x / $pitch}]
        set row [expr {$y / $pitch}]
        set best -1
        for {set ring 0} {$ring <= $rings} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                set edge [expr {abs($i - $column) == $ring}]
                set step [expr {$edge ? 1 : 2 * $ring}]
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
                    if {![info exists buckets($i,$j)]} continue
                    foreach {spare_x spare_y spare} $buckets($i,$j) {
                        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                        if {$best < 0 || $distance < $best} {
                            set best $distance
                            set nearest $spare
                        }
                    }
                }
            }
            if {$best >= 0 && $best <= $ring * $pitch} break
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [list $cell $x $y $nearest]
        }
    }
    return [concat $worst $worst_cell]
}

# Measure the reach of each kind
set cell_centres {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend cell_centres [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] [$inst getName]
}
set reach_misses {}
set worst_reach 0.0
set started [clock milliseconds]
foreach kind $kinds {
    # The tie-off serves its own cluster only, so it has no reach.
    if {$kind eq "tielo"} continue
    set result [reach_of $kind [expr {2 * 20 * $dbu}] $spares]
    if {![llength $result]} {
        lappend reach_misses "no $kind spare to measure the reach by"
        continue
    }
    lassign $result distance cell x y nearest
    set reach($kind) [expr {$distance / (2.0 * $dbu)}]
    set worst_reach [expr {max($worst_reach, $reach($kind))}]
    puts [format "spares: reach %-6s %6.2f um, worst cell %s at (%.2f, %.2f), nearest %s" $kind $reach($kind) $cell \
        [expr {$x / (2.0 * $dbu)}] [expr {$y / (2.0 * $dbu)}] $nearest]
    if {$reach($kind) > $reach_limit} {
        lappend reach_misses [format "reach of %s is %.2f um, above %.0f um, at %s" $kind $reach($kind) $reach_limit $cell]
    }
}
puts [format "spares: reach measured from %d standard cells in %.1f s" [llength $cells] [expr {([clock milliseconds] - $started) / 1000.0}]]
report_misses "reach" $reach_misses

# Measure the reach that the unused spares still give, for the record only
foreach inst $used { incr used_count($spare_kind([$inst getName])) }
foreach kind $kinds {
    if {$kind eq "tielo" || ![info exists reach($kind)]} continue
    if {![info exists used_count($kind)]} {
        puts [format "spares: reach left %-6s %6.2f um, no %s used" $kind $reach($kind) $kind]
        continue
    }
    set result [reach_of $kind [expr {2 * 20 * $dbu}] $unused]
    if {![llength $result]} {
        puts [format "spares: reach left %-6s none, all %d used" $kind $used_count($kind)]
        continue
    }
    lassign $result distance cell x y nearest
    puts [format "spares: reach left %-6s %6.2f um, %d used, worst cell %s at (%.2f, %.2f), nearest %s" $kind \
        [expr {$distance / (2.0 * $dbu)}] $used_count($kind) $cell [expr {$x / (2.0 * $dbu)}] [expr {$y / (2.0 * $dbu)}] $nearest]
}

# Name the clusters whose spares of a kind are all used
foreach inst $unused { incr unused_held($spare_cluster([$inst getName]),$spare_kind([$inst getName])) }
set lacking 0
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    foreach kind $kinds {
        if {$kind eq "tielo" || ![info exists held($cluster,$kind)] || [info exists unused_held($cluster,$kind)]} continue
        puts [format "spares: cluster %02d has no unused %s" $cluster $kind]
        incr lacking
    }
}
puts "spares: $lacking kinds used up in their clusters"

# Sum the spares
set spare_count [expr {[llength $spares] - $total(tielo)}]
set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set share [expr {[llength $cells] ? 100.0 * [llength $spares] / [llength $cells] : 0}]
puts [format "spares: %d clusters complete, %d spares and %d tie-offs, %d cells, %.1f um2, %.2f%% of %d standard cells" \
    $complete $spare_count $total(tielo) [llength $spares] $area $share [llength $cells]]

if {$failures} {
    puts "spares: FAIL: $failures misses in the [join $failed_parts {, }]"
    exit 1
}
puts [format "spares: PASS: %d clusters of the planned mix, %d spares used, reach at most %.2f um of %.0f um" $complete \
    [llength $used] $worst_reach $reach_limit]
