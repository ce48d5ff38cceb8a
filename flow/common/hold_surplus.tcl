# Hold buffers put in behind the tree and on global routes are timed again on extracted wires and port budgets as
# the sign-off reads them, and a chain of them gives back the delay that its worst hold slack over every mode does
# not need beyond the margin. The slack of each buffer in the other modes comes from a session of each mode.

proc hold_mode_slacks {sdc_files db spef} {
  global build_dir block
  write_db $db
  set slacks [dict create]
  foreach sdc $sdc_files {
    set mode [file rootname [file tail $sdc]]
    set out_file $build_dir/reports/hold_slack_$mode.txt
    file delete $out_file
    exec env HOLD_BLOCK=$block HOLD_DB=$db HOLD_SPEF=$spef HOLD_SDC=$sdc HOLD_OUT=$out_file \
      [info nameofexecutable] -exit flow/common/hold_mode_slack.tcl > $build_dir/logs/hold_$mode.log 2>@1
    set in [open $out_file]
    set count 0
    foreach line [split [read $in] \n] {
      if {[llength $line] != 2} {
        continue
      }
      lassign $line name slack
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
      incr count
    }
    close $in
    if {$count == 0} {
      error "hold_surplus: the $mode session timed no hold buffer"
    }
  }
  return $slacks
}

# worst hold slack through the output of each hold buffer, in this session's mode
proc hold_buffer_slacks {} {
  set slacks [dict create]
  foreach cell [get_cells hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    dict set slacks [get_full_name $cell] [get_property $output slack_min]
  }
  return $slacks
}

proc hold_surplus_cells {margin sdc_files db spef report} {
  set slacks [hold_buffer_slacks]
  dict for {name slack} [hold_mode_slacks $sdc_files $db $spef] {
    if {[dict exists $slacks $name] && $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }

  # chains: from a hold buffer that no hold buffer drives, along buffers of a single load; an untimed chain stays
  set total [llength [get_cells -quiet hold*]]
  set removed {}
  set given 0.0
  foreach cell [get_cells hold*] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$driver ne "" && [string match hold* [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    set chain {}
    set room inf
    while {1} {
      set name [get_full_name $cell]
      set room [expr {min($room, [dict get $slacks $name])}]
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      lappend chain [list $name $delay]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[llength $loads] != 1} {
        break
      }
      set next [get_cells -of_objects $loads]
      if {![string match hold* [get_full_name $next]]} {
        break
      }
      set cell $next
    }
    if {$room > 1e6} {
      continue
    }
    set spare [expr {$room - $margin}]
    foreach entry [lsort -real -decreasing -index 1 $chain] {
      lassign $entry name delay
      if {$delay <= $spare} {
        lappend removed $name
        set spare [expr {$spare - $delay}]
        set given [expr {$given + $delay}]
      }
    }
  }

  set out [open $report w]
  puts $out [format "hold surplus: %d of %d hold buffers to take out, %.0f ps of delay given back, margin %.0f ps" \
    [llength $removed] $total $given $margin]
  close $out
  puts "hold surplus: [llength $removed] of $total hold buffers to take out"
  return $removed
}

# takes the buffers out; returns the nets either side of each, of which the survivor is routed again
proc remove_hold_buffers {names} {
  global design
  set nets {}
  foreach name $names {
    foreach iterm [[$design findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  set cells [get_cells $names]
  if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
    error "remove_hold_buffers: [llength $names] buffers named, [llength $cells] found"
  }
  remove_buffers {*}$cells
  return [lsort -unique $nets]
}
