source flow/pdu_slice/setup.tcl

read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics

global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# database and DEF go out before extraction, which drops the router's patches
write_stage $build_dir 7_finish
write_verilog $build_dir/7_finish.v
write_sdc $build_dir/7_finish.sdc

extract_wires $build_dir/7_finish.spef
report_stage $build_dir 7_finish
report_clock_skew
