source flow/pdu_slice/setup.tcl

read_db $build_dir/7_finish.odb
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
detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $build_dir 8_eco
write_verilog $build_dir/8_eco.v
write_sdc $build_dir/8_eco.sdc
extract_wires $build_dir/8_eco.spef
report_stage $build_dir 8_eco
write_spare_report $build_dir/reports/spare_cells.rpt
