source flow/conduit_pdu/setup.tcl

read_db $build_dir/3_pdn.odb
router_settings
read_sdc $flow_sdc
set_parasitics
set_cell_limits

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# the timed placement buffers scan_en and its complement with inverter pairs unless told not to, and the chains
# build their own tree for it
set enable_nets [concat [get_nets -of_objects [get_ports scan_en]] [get_nets -quiet scan_en_n]]
set_dont_touch $enable_nets
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch $enable_nets

# chains are ordered by where the first placement put the flops
if {$::env(SCAN) == 1} {
  source flow/common/scan_stitch.tcl
  global_placement -timing_driven -routability_driven -incremental -density $place_density
}

# Every port that switches meets a buffer, not logic. The kept reset selects would refuse one on the reset ports
# (RSZ-0085), so they are free while the buffers go in.
set reset_selects [get_cells {*reset_sync.u_reset_select *reset_sync.u_test_mode_inverter}]
unset_dont_touch $reset_selects
buffer_ports
set_dont_touch $reset_selects
estimate_parasitics -placement
repair_design_in_every_mode $test_ports {*}$design_repair_options -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
improve_placement
check_placement
check_constraints $build_dir/reports/4_check_setup.rpt

estimate_parasitics -placement
report_stage $build_dir 4_place
write_stage $build_dir 4_place
