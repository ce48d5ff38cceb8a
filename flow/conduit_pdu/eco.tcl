source flow/conduit_pdu/setup.tcl

read_db $build_dir/7_finish.odb
router_settings
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_cell_limits
extract_wires $build_dir/8_eco_before.spef

# A repair round on extracted wires. The cells that stand stay locked while the new ones are
# legalized, and every net whose pins changed is routed again.
set design [ord::get_db_block]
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

# Slew on extracted wires: a repeater halfway between the driver and each load pin over the limit. The long nets
# that break it run between the strips and the slices, where the placement estimate fell short of the route.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeaters 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found load_x load_y
  lassign [[[ord::get_db_block] findITerm [get_full_name $driver]] getAvgXY] found driver_x driver_y
  set location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $slew_repeater -load_pins $pin -location $location \
    -buffer_name slew_repeater_$repeaters -net_name slew_repeater_net_$repeaters
  incr repeaters
}
puts "eco: $repeaters slew repeaters"

repair_timing -setup_margin $setup_margin -hold_margin $eco_hold_margin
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
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $build_dir 8_eco
write_verilog $build_dir/8_eco.v
write_sdc $build_dir/8_eco.sdc
extract_wires $build_dir/8_eco.spef
report_stage $build_dir 8_eco
