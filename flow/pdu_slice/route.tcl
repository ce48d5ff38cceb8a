source flow/pdu_slice/setup.tcl

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_cell_limits

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

file delete -force $build_dir/reports/6_congestion.rpt
global_route -congestion_report_file $build_dir/reports/6_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
align_port_budgets
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# The incremental route writes the markers of the first route to its report when it finds no congestion of its
# own, so they are cleared first.
clear_congestion_markers $build_dir/reports/6_congestion.rpt
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_stage $build_dir 6_1_global_route
write_stage $build_dir 6_1_global_route

# Detailed routing only where every gcell has its tracks, as at the top. A gcell over the capacity less the fifth in
# reserve still has free tracks, and is counted.
set overflow [global_route_overflow $build_dir/reports/6_congestion.rpt]
set shortfall [global_route_shortfall $build_dir/reports/6_congestion.rpt $routing_adjustment]
puts "route: $overflow gcells over the capacity less the reserve, $shortfall over their tracks"
if {$shortfall > 0} {
  error "global route has $shortfall gcells over their tracks; see $build_dir/reports/6_congestion.rpt"
}

# fill and decap go in before the detailed route, which then keeps its spacing to them
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build_dir/reports/6_route_drc.rpt
check_antennas
write_stage $build_dir 6_route
