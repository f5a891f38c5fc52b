# ECO step 1: spare clusters in free sites

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Record the released cells and wires for the final comparison
set channel [open $flow_dir/eco2_start.cells w]
foreach inst [$block getInsts] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $channel
set channel [open $flow_dir/eco2_start.wires w]
dict for {name signature} [wire_signatures] { puts $channel [list $name {*}$signature] }
close $channel
puts "eco2: recorded [llength [$block getInsts]] cells and their wires"

# Place the spare clusters and tie their inputs
# The specification's grid has 8 columns and 5 rows, for a reach of 25 um.
lassign [place_spare_clusters 8 5] cells nets
global_connect
check_placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
check_design_with_spares

remember_names eco2_cells [lmap inst $cells { $inst getName }]
remember_names eco2_nets [lmap net $nets { $net getName }]
save_stage eco2_1_place
