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

proc clear_congestion_markers {report} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $report
}

# the detailed router writes its report, empty when it leaves no violation
proc route_violations {report} {
  if {![file exists $report]} {
    error "route: the detailed router wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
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

# The flow stops on an unconstrained endpoint or an unclocked register. Spare flops have their clock tied low and
# are the only registers allowed without a clock.
proc check_constraints {report} {
  file mkdir [file dirname $report]
  check_setup -unconstrained_endpoints -no_clock -verbose > $report
  set stream [open $report]
  set findings {}
  set spares 0
  set warning ""
  foreach line [concat [split [read $stream] \n] [list "Warning: end"]] {
    if {[regexp {^Warning: There (?:is|are) .*$} $line] || $line eq "Warning: end"} {
      if {$warning ne "" && ([llength $pins] > 0 || $warning_spares == 0)} {
        lappend findings "$warning ([llength $pins] not spare)"
      }
      set warning $line
      set pins {}
      set warning_spares 0
    } elseif {[regexp {^\s+(\S+)$} $line all pin]} {
      if {[string match spare_* $pin]} {
        incr spares
        incr warning_spares
      } else {
        lappend pins $pin
      }
    }
  }
  close $stream
  puts "constraints: $spares spare flop pins unclocked, as tied"
  if {[llength $findings]} {
    error "constraints: [join $findings {; }] (see $report)"
  }
}

# every spare's name, cell and place, for the hand-off notes and a later metal-only change
proc write_spare_report {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_} [$inst getName] all cluster]} {
      lassign [$inst getLocation] x y
      lappend lines [format "%-24s %-22s %-10s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $cluster \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
  }
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "# spare cells of [$block getName]: instance, cell, cluster, x and y of the origin (um), orientation"
  puts $stream [join [lsort $lines] \n]
  close $stream
  puts "spares: [llength $lines] cells listed in $report"
}
