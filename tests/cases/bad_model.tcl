# Deliberately wrong timing models for the model check
#
# The model check must fail on both cases. With BAD_CASE=wires the script
# writes the SS model as the views do, but leaves the extracted parasitics
# unread, so that the timer sees no wires. With BAD_CASE=corners it writes the
# FF model in a session with the slow and the fast corner loaded, as the
# flow's own sessions are, which gives the FF model the slow minimum period.
# Usage: the layout tool runs tests/cases/bad_model.tcl with BAD_CASE and
# BAD_DIR set; it writes BAD_DIR/dpd_ss.lib or BAD_DIR/dpd_ff.lib.

set platform $::env(FLOW_HOME)/platforms/asap7
set kit build/kit
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} { set views_dir $::env(VIEWS_DIR) }
set bad $::env(BAD_DIR)
set case $::env(BAD_CASE)
if {$case ni {wires corners}} { error "bad case: BAD_CASE is wires or corners, not $case" }
file mkdir $bad

if {$case eq "corners"} {
    source flow/setup.tcl
    set corner ff
} else {
    read_lef $kit/tech.lef
    foreach vt {R L} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
        read_lef $platform/lef/$macro.lef
    }
    define_corners ss
    foreach vt {RVT LVT} {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro {fakeram7_64x28 fakeram_256x64 fakeram7_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    set corner ss
}
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} { set flow_dir $::env(FLOW_DIR) }
read_db $flow_dir/final.odb

# Extract, and read the result back only where the case keeps the wires
source $kit/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$case eq "corners"} {
    write_spef $bad/dpd.spef
    read_spef $bad/dpd.spef
}

set ::clock_tree_built 1
read_sdc $views_dir/dpd_func_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name dpd_$corner -cell_name dpd $bad/dpd_$corner.lib
puts "bad case: $bad/dpd_$corner.lib written ($case)"
