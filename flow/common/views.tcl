# timing views are written one corner to a session: with both loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses at the level above
set view_corner $::env(VIEW_CORNER)
set corner_process [dict create $view_corner [dict get {slow SS fast FF typical TT} $view_corner]]
source flow/$::env(VIEW_BLOCK)/setup.tcl

read_db $::env(VIEW_DB)
file mkdir $build_dir/views

# write_timing_model counts a port's driving cell into every arc, so the views are timed without
# the constraints' drivers: set_driving_cell is made a no-op for this session
rename set_driving_cell {}
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
if {$::env(VIEW_PARASITICS) eq "extracted"} {
  extract_wires $build_dir/views/view_$view_corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $view_corner -library_name ${block}_$view_corner $build_dir/views/${block}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
}
