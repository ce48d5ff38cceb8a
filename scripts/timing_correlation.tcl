# endpoints of the sign-off, timed in a session of the flow: one mode, both corners, the parasitics named
source flow/$::env(CORR_BLOCK)/setup.tcl

read_db $::env(CORR_DB)
set ::clock_tree_built 1
read_constraints $::env(CORR_SDC)
set_propagated_clock [all_clocks]
set_parasitics
foreach {corner spef} $::env(CORR_SPEF) {
  read_spef -corner $corner $spef
}
align_port_budgets

proc object_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  error "timing_correlation: no pin or port $name"
}

# A path in the full report, by part: clock arrival at the launching and the capturing register, cell and wire
# delay of the data, the external delay, pessimism removed, uncertainty and the check itself.
proc path_parts {report startpoint} {
  set parts [dict create launch "" capture "" cell 0.0 wire 0.0 external 0.0 crpr 0.0 uncertainty 0.0 check 0.0 \
    borrow 0.0 slack "" start ""]
  set phase launch
  set edge 0.0
  set last ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Delay|\()} $line]} {
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock sense]} {
      set edge $time
      set last $time
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+(max_delay|min_delay)$} $line -> delay time]} {
      set edge $time
      set last $time
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+clock (source latency|network delay \(propagated\))$} $line -> delay time]} {
      set last $time
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+(?:[v^]\s+)?input external delay$} $line -> delay time]} {
      dict set parts launch [expr {$time - $delay - $edge}]
      dict set parts external $delay
      set phase data
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+(?:[v^]\s+)?output external delay$} $line -> delay time]} {
      if {$phase eq "capture" && [dict get $parts capture] eq ""} {
        dict set parts capture [expr {$last - $edge}]
      }
      dict set parts external [expr {[dict get $parts external] - $delay}]
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+data arrival time$} $line]} {
      set phase capture
      set last ""
      continue
    }
    if {[regexp {^([-0-9.]+)\s+data arrival time$} $line]} {
      set phase capture
      set last ""
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+clock uncertainty$} $line -> delay time]} {
      if {[dict get $parts capture] eq ""} {
        dict set parts capture [expr {$last - $edge}]
      }
      dict set parts uncertainty $delay
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism$} $line -> delay time]} {
      dict set parts crpr $delay
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+library (setup|hold|recovery|removal) time$} $line -> delay time]} {
      if {[dict get $parts capture] eq ""} {
        dict set parts capture [expr {$last - $edge}]
      }
      dict set parts check $delay
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+time borrowed from endpoint$} $line -> delay time]} {
      dict set parts borrow $delay
      continue
    }
    if {[regexp {^([-0-9.]+)\s+data required time$} $line] || [regexp {^([-0-9.]+)\s+([-0-9.]+)\s+data required time$} $line]} {
      continue
    }
    if {[regexp {^([-0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set parts slack $slack
      break
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\(.*\)$} $line -> fanout cap delay time pin] ||
        [regexp {^([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s+\(.*\)$} $line -> delay time pin] ||
        [regexp {^([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)$} $line -> delay time pin]} {
      if {$phase eq "launch"} {
        if {$pin eq $startpoint} {
          dict set parts launch [expr {$last - $edge}]
          dict set parts cell $delay
          set phase data
        }
        set last $time
        continue
      }
      if {$phase eq "data"} {
        set object [object_of $pin]
        if {[get_property $object is_port] || [get_property $object direction] ne "input"} {
          dict set parts cell [expr {[dict get $parts cell] + $delay}]
        } else {
          dict set parts wire [expr {[dict get $parts wire] + $delay}]
        }
        continue
      }
      set last $time
      continue
    }
    error "timing_correlation: line not understood: $line"
  }
  foreach part {launch capture slack} {
    if {[dict get $parts $part] eq ""} {
      error "timing_correlation: no $part in the report for $startpoint"
    }
  }
  return $parts
}

set fields {launch capture cell wire external crpr uncertainty check borrow}
set out [open $::env(CORR_OUT).new w]
puts $out [join [concat {kind endpoint startpoint slack worst_startpoint} $fields path_slack] \t]
set in [open $::env(CORR_ENDPOINTS)]
foreach line [split [read $in] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] kind endpoint startpoint
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  set end [object_of $endpoint]
  set worst [find_timing_paths -to $end -path_delay $kind -corner $corner]
  if {$worst eq ""} {
    puts $out [join [list $kind $endpoint $startpoint none none] \t]
    continue
  }
  # an endpoint of several clocks has a path in each group
  set worst_slack ""
  foreach path $worst {
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_start [get_full_name [get_property $path startpoint]]
    }
  }

  # the parts of the sign-off's path: from its startpoint, where the flow's worst path may start elsewhere
  set start [object_of $startpoint]
  with_output_to_variable report {
    report_checks -through $start -to $end -path_delay $kind -corner $corner -format full_clock_expanded \
      -fields {input_pin} -digits 4
  }
  if {[string match "*No paths found*" $report]} {
    puts $out [join [list $kind $endpoint $startpoint [format %.4f $worst_slack] $worst_start] \t]
    continue
  }
  set parts [path_parts $report $startpoint]
  set row [list $kind $endpoint $startpoint [format %.4f $worst_slack] $worst_start]
  foreach field $fields {
    lappend row [format %.4f [dict get $parts $field]]
  }
  lappend row [dict get $parts slack]
  puts $out [join $row \t]
}
close $in
close $out
file rename -force $::env(CORR_OUT).new $::env(CORR_OUT)
