# one mode's hold slack through each hold buffer, into HOLD_OUT
source flow/$::env(HOLD_BLOCK)/setup.tcl

read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_constraints $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_parasitics
foreach corner [dict keys $corner_process] {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
align_port_budgets

source flow/common/hold_surplus.tcl
set out [open $::env(HOLD_OUT) w]
dict for {name slack} [hold_buffer_slacks] {
  puts $out "$name $slack"
}
close $out
