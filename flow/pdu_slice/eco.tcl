source flow/pdu_slice/setup.tcl

read_db $build_dir/7_finish.odb
router_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_cell_limits
extract_wires $build_dir/8_eco_before.spef
set design [ord::get_db_block]

# hold delay that no mode needs is given back first, in a round of its own, and the repair round mends what that
# leaves short
source flow/common/hold_surplus.tcl
set surplus [hold_surplus_cells $hold_surplus_margin $vt_mode_sdcs $build_dir/8_eco_hold.odb \
  $build_dir/8_eco_before.spef $build_dir/reports/8_eco_hold.rpt]
if {[llength $surplus] > 0} {
  remove_fillers
  foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set surplus_nets [remove_hold_buffers $surplus]
  detailed_placement
  foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name $surplus_nets {
    set net [$design findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/8_eco_hold_drc.rpt
  extract_wires $build_dir/8_eco_surplus.spef
}

# A repair round on extracted wires. The cells that stand stay locked while the new ones are
# legalized, and every net whose pins changed is routed again.
set before [dict create]
foreach inst [$design getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $eco_hold_margin {*}$eco_repair_options

# The functional constraints hold scan_en at 0, so no repair sees the slew of its tree, whose BUFx4f leaves reached
# 0.387 ns against the 0.32 ns limit on routed wires. Each buffer of the tree that drives a pin over the limit on
# extracted wires becomes a BUFx12f in place.
unset_case_analysis [get_ports scan_en]
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set sized {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set driver [expr {[get_property $pin direction] eq "output" ? $pin :
    [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]}]
  if {$driver eq ""} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $driver]]
  if {[string match scan_en_buffer_* $cell] && $cell ni $sized && [replace_cell $cell BUFx12f_ASAP7_75t_L]} {
    [$design findInst $cell] setPlacementStatus PLACED
    lappend sized $cell
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: [llength $sized] scan-enable buffers sized up"
detailed_placement

set changed {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt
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
