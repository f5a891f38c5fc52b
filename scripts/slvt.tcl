# SLVT share of the standard cells

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set design_file $::env(CHECK_FILE)
set limit_pct 25.0
set_thread_count 3

proc fail {message} {
    puts "slvt: FAIL: $message"
    exit 1
}

# Read the stack, cells and design
foreach file [list $kit/tech.lef $design_file] {
    if {![file exists $file]} { fail "$file is missing" }
}
read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
puts "slvt: reading $design_file"
if {[string match *.def $design_file]} {
    read_def $design_file
} elseif {[regexp {\.(v|vg)$} $design_file]} {
    read_verilog $design_file
    link_design dpd
} else {
    fail "$design_file is neither a DEF nor a Verilog netlist"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $design_file" }

# Count standard cells by flavour
# Counted: every instance of a CORE master (logic, flops, clock gates, tie
# cells, buffers). Left out: macros (BLOCK), taps (CORE WELLTAP), fill
# (CORE SPACER), decap and any other physical-only cell.
set counts [dict create R 0 L 0 SL 0]
set skipped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [string match DECAP* $name]} {
        dict incr skipped $type
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { fail "[$inst getName] has a cell of no known flavour ($name)" }
    dict incr counts $flavour
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} { fail "no standard cells in $design_file" }
dict for {type count} $skipped {
    puts "slvt: left out $count instances of class $type"
}
puts [format "slvt: %d standard cells: %d RVT, %d LVT, %d SLVT" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL]]

# Judge the share
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share <= $limit_pct} {
    puts [format "slvt: PASS: SLVT share %.2f%% of %d standard cells, limit %.0f%%" $share $total $limit_pct]
    exit 0
}
puts [format "slvt: FAIL: SLVT share %.2f%% of %d standard cells, limit %.0f%%" $share $total $limit_pct]
exit 1
