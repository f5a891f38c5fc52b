# Netlist from a placed or routed DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
if {[info exists ::env(KIT_DIR)]} { set kit $::env(KIT_DIR) }
set def_file $::env(CHECK_DEF)
set netlist $::env(CHECK_NETLIST)
set_thread_count 3

# Read the stack, cells and macros
foreach file [list $kit/tech.lef $def_file] {
    if {![file exists $file]} {
        puts "netlist: FAIL: $file is missing"
        exit 1
    }
}
read_lef $kit/tech.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

puts "netlist: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances"

# Write it without supplies or physical cells
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match DECAP* [$master getName]]} {
        dict set physical [$master getName] 1
    }
}
puts "netlist: leaving out [join [lsort [dict keys $physical]] {, }]"
file mkdir [file dirname $netlist]
write_verilog -remove_cells [dict keys $physical] $netlist
puts "netlist: written to $netlist"
