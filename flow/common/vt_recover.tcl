# Threshold recovery on a routed database. Twins of another threshold share footprint and pins, so no wire changes.
# A swap stands when every pin of the cell keeps the setup target (timed again after the swap), its hold slack stays
# above the smaller of the target and what it had, and its loads' slew stays under the limit.

# the slower twins of a cell, slowest first: RVT for an LVT cell, RVT then LVT for an SLVT one
proc vt_twins {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> stem flavor]} {
    return {}
  }
  set twins {}
  set tags [expr {$flavor eq "SL" ? {R L} : {R}}]
  # the fast RVT library times the XOR and XNOR cells by other arcs than the slow one, which the timer passes by
  if {[regexp {^X(N)?OR2} $stem]} {
    set tags [lsearch -all -inline -not $tags R]
  }
  foreach tag $tags {
    if {[get_lib_cells -quiet */${stem}_ASAP7_75t_$tag] ne ""} {
      lappend twins ${stem}_ASAP7_75t_$tag
    }
  }
  return $twins
}

proc vt_pin_slacks {inst} {
  set setup inf
  set hold inf
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "INF" && $s < $setup} { set setup $s }
    if {$h ne "INF" && $h < $hold} { set hold $h }
  }
  return [list $setup $hold]
}

proc vt_output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc vt_skipped {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[regexp {^(clkbuf|clkload|clock_|sram_clock_leaf|spare_|cts)} $name] || [string match ICG* $master]} {
    return 1
  }
  # synchronizer stages keep their resolution time
  if {[regexp {(sync_first|sync_second|reset_release_first|reset_release_second)} $name]} {
    return 1
  }
  set db_inst [[ord::get_db_block] findInst $name]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
    return 1
  }
  # port drivers keep their cells, since the level above sized its loads to their limits
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_ports -quiet -of_objects $net] ne ""} {
      return 1
    }
  }
  return 0
}

# returns the list of swapped instances with their former masters
proc recover_threshold_voltage {setup_target hold_target max_slew report} {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set twins [vt_twins $master]
    if {$twins eq "" || [vt_skipped $inst]} {
      continue
    }
    lassign [vt_pin_slacks $inst] setup hold
    if {$setup eq "inf" || $setup < $setup_target} {
      continue
    }
    lappend candidates [list [get_full_name $inst] $master $twins $setup]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  set swapped {}
  set refused 0
  set start [clock seconds]
  foreach entry $candidates {
    lassign $entry name master twins
    set inst [get_cells $name]
    lassign [vt_pin_slacks $inst] setup_before hold_before
    if {$setup_before < $setup_target} {
      incr refused
      continue
    }
    set floor [expr {$hold_before < $hold_target ? $hold_before : $hold_target}]
    set taken ""
    foreach twin $twins {
      replace_cell $inst $twin
      lassign [vt_pin_slacks $inst] setup hold
      if {$setup >= $setup_target && $hold >= $floor && [vt_output_slew $inst] <= $max_slew} {
        set taken $twin
        break
      }
    }
    if {$taken eq ""} {
      replace_cell $inst $master
      incr refused
      continue
    }
    lappend swapped [list $name $master]
  }
  set out [open $report w]
  puts $out "threshold recovery: [llength $candidates] candidates, [llength $swapped] swapped to a slower twin, $refused kept,\
    setup target $setup_target, hold target $hold_target, slew limit $max_slew, [expr {[clock seconds] - $start}] s"
  close $out
  return $swapped
}

# Each further mode is timed in a session of its own, since one session holds one mode's constraints with the
# parasitics. That session lists the swapped cells on the mode's paths under the targets, and they go back here.
proc vt_check_modes {swapped sdc_files setup_target hold_target db spef report} {
  global build_dir block
  set former [dict create]
  foreach entry $swapped {
    dict set former [lindex $entry 0] [lindex $entry 1]
  }
  set restored 0
  foreach sdc $sdc_files {
    set list_file $build_dir/reports/vt_swapped.txt
    set out [open $list_file w]
    dict for {name master} $former {
      puts $out "$name $master"
    }
    close $out
    write_db $db
    set back_file $build_dir/reports/vt_back_[file rootname [file tail $sdc]].txt
    file delete $back_file
    exec env VT_BLOCK=$block VT_DB=$db VT_SPEF=$spef VT_SDC=$sdc VT_SWAPPED=$list_file VT_BACK=$back_file \
      VT_SETUP=$setup_target VT_HOLD=$hold_target [info nameofexecutable] -exit flow/common/vt_mode_check.tcl \
      > $build_dir/logs/vt_[file rootname [file tail $sdc]].log 2>@1
    set in [open $back_file]
    set back 0
    foreach line [split [read $in] \n] {
      if {$line eq ""} {
        continue
      }
      replace_cell [get_cells $line] [dict get $former $line]
      dict unset former $line
      incr back
    }
    close $in
    incr restored $back
  }
  set out [open $report a]
  puts $out "modes [join [lmap f $sdc_files {file rootname [file tail $f]}] {, }]: $restored cells put back,\
    [dict size $former] stay swapped"
  close $out
  return [dict size $former]
}
