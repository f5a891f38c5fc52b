# Synthesis of the release 1.3 netlist patch onto the spare kinds
#
# Usage: gatesyn tools/eco3_synth.tcl OUTPUT_DIR KIT_DIR SDC TOP SOURCES..

lassign $argv output kit sdc top
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $output

set threads 6
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# Read the slow corner, RVT alone, as the spares are RVT
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

read_lef $kit/tech.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Map onto the gate kinds of the spare clusters alone
# The kinds are the specification's (Floorplan, Spare cells).
set spare_kinds {INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x2 XNOR2x2 AO22x1}
set_dont_use [lmap cell [get_lib_cells *] { get_name $cell }]
unset_dont_use [lmap kind $spare_kinds { string cat $kind _ASAP7_75t_R }]

read_rtl -top $top {*}$sources
link_design $top
read_sdc $sdc

synthesize
write_netlist $output/$top.v

report_results > $output/results.rpt
report_cell_usage > $output/cells.rpt
report_checks -path_count 5 > $output/paths.rpt
report_results
report_cell_usage
