source flow/conduit_pdu/setup.tcl

read_db $build_dir/7_finish.odb
router_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_cell_limits
set design [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build_dir/reports

# Each round locks the cells that stand while new ones are legalized, and routes again every net whose pins changed.
proc open_round {} {
  global design masters
  set masters [dict create]
  foreach inst [$design getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
}

proc close_round {round {nets {}}} {
  global design masters fill_cells build_dir
  detailed_placement
  set changed {}
  foreach name $nets {
    set net [$design findNet $name]
    if {$net ne "NULL"} {
      dict set changed $name $net
    }
  }
  foreach inst [$design getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round routes [dict size $changed] nets again"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/8_eco_drc_$round.rpt
}

# Loads over the ECO's slew target on extracted wires, taken before an incremental route puts its estimates on the
# nets that it takes up. scan_en is held by case analysis, under which the timer gives its tree no slew, so it is
# lifted for the report.
proc slew_report {} {
  global eco_slew_target
  set_max_transition $eco_slew_target [current_design]
  unset_case_analysis [get_ports scan_en]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set_case_analysis 0 [get_ports scan_en]
  return $report
}

# One repeater for the loads over the limit on each net, halfway between the driver and their centre.
proc slew_repeaters {report round} {
  global design dbu slew_repeater
  set loads [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
  }
  set count 0
  dict for {net names} $loads {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver ne ""} {
      lassign [[$design findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
    } else {
      set port [get_ports -quiet -of_objects [get_nets $net] -filter "direction == input"]
      if {$port eq ""} {
        continue
      }
      set box [[$design findBTerm [get_full_name $port]] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sum_x 0
    set sum_y 0
    foreach name $names {
      lassign [[$design findITerm $name] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($sum_x / [llength $names] + $driver_x) / 2.0 / $dbu}]
    set y [expr {($sum_y / [llength $names] + $driver_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $slew_repeater -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name slew_repeater_${round}_$count -net_name slew_repeater_net_${round}_$count
    incr count
  }
  puts "eco: round $round puts in $count slew repeaters"
  return $count
}

# A buffer or inverter that drives a load over the slew limit becomes an x8 of its kind, in place; other drivers get a
# repeater. Sizing moves no net, where a new repeater would have the incremental route take up its neighbours again.
proc size_drivers {report round {repeaters 1}} {
  global design
  set sized 0
  set others {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set master ""
    if {$driver ne ""} {
      set cell [get_cells -of_objects $driver]
      set master [get_property [get_lib_cells -of_objects $cell] name]
    }
    if {[regexp {^(INV|BUF)x[0-9p]+f?_ASAP7_75t_(L|SL|R)$} $master -> kind flavor]} {
      set stronger [expr {$kind eq "INV" ? "INVx8_ASAP7_75t_$flavor" : "BUFx8_ASAP7_75t_$flavor"}]
      if {$master ne $stronger && [replace_cell [get_full_name $cell] $stronger]} {
        [$design findInst [get_full_name $cell]] setPlacementStatus PLACED
        incr sized
        continue
      }
    }
    append others $line \n
  }
  puts "eco: round $round sizes $sized drivers"
  if {!$repeaters} {
    return $sized
  }
  return [expr {$sized + [slew_repeaters $others $round]}]
}

# Round 0: hold delay that no mode needs is given back on extracted wires, and round 1 mends what that leaves short.
extract_wires $build_dir/8_eco_before.spef
source flow/common/hold_surplus.tcl
set surplus [hold_surplus_cells $hold_surplus_margin $vt_mode_sdcs $build_dir/8_eco_hold.odb \
  $build_dir/8_eco_before.spef $build_dir/reports/8_eco_hold.rpt]
if {[llength $surplus] > 0} {
  open_round
  close_round 0 [remove_hold_buffers $surplus]
  extract_wires $build_dir/8_eco_surplus.spef
}

# Round 1: timing on extracted wires, and the loads over the slew limit. A round routes its nets again and the
# router then moves some neighbours too, so a layout that meets both is left as routed.
# Setup under the margin counts as a miss here, at flops, macros and ports: a lockup latch that borrows always reads
# 0 ps.
proc setup_short {margin} {
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 1e-3}]] {
    if {![string match scan_lockup_* [get_full_name [get_property $path endpoint]]]} {
      return 1
    }
  }
  return 0
}
set slew_report [slew_report]
if {[setup_short $setup_margin] || [worst_slack -min] < 0 || [string match *VIOLATED* $slew_report]} {
  open_round
  repair_timing -setup_margin $setup_margin -hold_margin $eco_hold_margin {*}$eco_repair_options
  slew_repeaters $slew_report 1
  close_round 1
} else {
  puts "eco: round 1 finds no setup, hold or slew miss"
}

# Round 2: the slew limit again on the wires of round 1. Its incremental route also moves nets that nothing
# changed, and one such detour took a clock gate's enable from under the limit to 0.42 ns.
extract_wires $build_dir/8_eco_round1.spef
set slew_report [slew_report]
if {[string match *VIOLATED* $slew_report]} {
  open_round
  size_drivers $slew_report 2
  close_round 2
}

# round 3: drivers sized alone, on what round 2 left
extract_wires $build_dir/8_eco_round2.spef
set slew_report [slew_report]
if {[string match *VIOLATED* $slew_report]} {
  open_round
  size_drivers $slew_report 3 0
  close_round 3
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $build_dir 8_eco
write_verilog $build_dir/8_eco.v
write_sdc $build_dir/8_eco.sdc
extract_wires $build_dir/8_eco.spef

# threshold recovery on the extracted wires, which it leaves as they are; the stage is written again
source flow/common/vt_recover.tcl
set swapped [recover_threshold_voltage $vt_setup_target $vt_hold_target $vt_max_slew $build_dir/reports/8_eco_vt.rpt]
vt_check_modes $swapped $vt_mode_sdcs $vt_setup_target $vt_hold_target $build_dir/8_eco.odb $build_dir/8_eco.spef \
  $build_dir/reports/8_eco_vt.rpt
write_stage $build_dir 8_eco
write_verilog $build_dir/8_eco.v
write_sdc $build_dir/8_eco.sdc
report_stage $build_dir 8_eco
write_spare_report $build_dir/reports/spare_cells.rpt
