source flow/pdu_slice/setup.tcl

read_db $build_dir/3_pdn.odb
read_sdc $flow_sdc
set_parasitics
set_cell_limits

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

source flow/pdu_slice/spares.tcl

global_placement -timing_driven -density $place_density

# chains are ordered by where the first placement put the flops
if {$::env(SCAN) == 1} {
  source flow/common/scan_stitch.tcl
  scan_stitch::by_location
  global_placement -timing_driven -incremental -density $place_density
}

# every port that switches meets a buffer, not logic
buffer_ports
estimate_parasitics -placement
repair_design_in_every_mode $test_ports -slew_margin $slew_margin
detailed_placement
improve_placement
check_placement
check_constraints $build_dir/reports/4_check_setup.rpt

estimate_parasitics -placement
report_stage $build_dir 4_place
write_stage $build_dir 4_place
