# dpd synthesis
#
# Usage: gatesyn tools/synth.tcl OUTPUT_DIR KIT_DIR SDC SOURCES..

lassign $argv output kit sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $output

# Take the level's settings, its core period among them
source flow/settings.tcl

set threads 6
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# Read the slow corner, RVT then LVT, macros last
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Read the seven-layer stack and the cell views
read_lef $kit/tech.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Bar cells without a scan twin
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in after the floorplan.
# The x1p and xp sizes are the kit's own routability bar.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
if {[llength [setting dont_use {}]]} { set_dont_use [setting dont_use {}] }

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate wide register banks
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

read_rtl -top dpd {*}$sources
link_design dpd

# Keep the root clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $output/stages
write_netlist $output/dpd.v
write_hints $output/hints

report_results > $output/results.rpt
report_cell_usage > $output/cells.rpt
report_design_area > $output/area.rpt
report_checks -path_count 20 -group_path_count 20 > $output/paths.rpt
report_results
report_design_area
