# Synthesis of the release 1.1 netlist patch
#
# Usage: gatesyn tools/eco1_synth.tcl OUTPUT_DIR KIT_DIR SDC TOP SOURCES..

lassign $argv output kit sdc top
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $output

set threads 6
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# Read the slow corner, RVT then LVT, as the flow does
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

read_lef $kit/tech.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar the cells that the block's synthesis bars
# The patch's flops get their scan twin in the layout, as the block's do.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
link_design $top
read_sdc $sdc

synthesize
write_netlist $output/$top.v

report_results > $output/results.rpt
report_cell_usage > $output/cells.rpt
report_checks -path_count 10 -group_path_count 10 > $output/paths.rpt
report_results
report_cell_usage
