source flow/conduit_pdu/setup.tcl

read_db $build_dir/5_cts.odb
router_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_cell_limits

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

file mkdir $build_dir/reports
file delete -force $build_dir/reports/6_congestion.rpt
global_route -congestion_report_file $build_dir/reports/6_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
align_port_budgets
global_route -start_incremental
repair_design_in_every_mode $test_ports {*}$design_repair_options -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# The incremental route writes the markers of the first route to its report when it finds no congestion of its
# own, so they are cleared first.
clear_congestion_markers $build_dir/reports/6_congestion.rpt
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_stage $build_dir 6_1_global_route
write_stage $build_dir 6_1_global_route

# A gcell over the reduced capacity still has the tracks of the reserve. Both counts are reported, and the stage
# fails on what the detailed route leaves, since a gcell at a slice corner over its tracks by one was routed clean.
set overflow [global_route_overflow $build_dir/reports/6_congestion.rpt]
set shortfall [global_route_shortfall $build_dir/reports/6_congestion.rpt $route_adjustment]
puts "route: $overflow gcells over the capacity less the reserve, $shortfall over their tracks"

# fill and decap go in before the detailed route, which then keeps its spacing to them
filler_placement $fill_cells
global_connect
check_placement

file delete -force $build_dir/reports/6_route_drc.rpt
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt
set violations [route_violations $build_dir/reports/6_route_drc.rpt]
puts "route: $violations violations after the detailed route"
if {$violations > 0} {
  error "detailed route left $violations violations; see $build_dir/reports/6_route_drc.rpt"
}
check_antennas
write_stage $build_dir 6_route
