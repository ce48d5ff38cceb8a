proc write_stage {build_dir stage} {
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc report_stage {build_dir stage} {
  set report $build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end > $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_checks -path_delay max -fields {slew capacitance fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

# the router writes its congestion report only when gcells overflow
proc global_route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# gcells whose usage exceeds their tracks even without the reserve that the adjustment holds back
proc global_route_shortfall {report reserve} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $stream]] {
    if {$usage > $capacity / (1.0 - $reserve)} {
      incr count
    }
  }
  close $stream
  return $count
}

# the flow stops on an unconstrained endpoint or an unclocked register
proc check_constraints {report} {
  file mkdir [file dirname $report]
  check_setup -unconstrained_endpoints -no_clock -verbose > $report
  set stream [open $report]
  set findings [regexp -all -inline -line {^Warning: There (?:is|are) .*$} [read $stream]]
  close $stream
  if {[llength $findings]} {
    error "constraints: [join $findings {; }] (see $report)"
  }
}
