# options of the router's own, which tools/ gives once a database is read
set design_repair_options {}
set clock_tree_options {}
set eco_repair_options {}

proc router_settings {} {
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

# The flow's functional constraints hold scan_en and test_mode at 0, and nets under case analysis get no slew,
# so design repair would leave the scan-enable and test nets unrepaired. Their case analysis is lifted while it
# runs, and set back to the functional value after.
proc repair_design_in_every_mode {ports args} {
  set held [get_ports $ports]
  unset_case_analysis $held
  repair_design {*}$args
  set_case_analysis 0 $held
}
