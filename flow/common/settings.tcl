# options of the router's own, which tools/ gives once a database is read
set design_repair_options {}
set clock_tree_options {}

proc router_settings {} {
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}
