source flow/conduit_pdu/setup.tcl

read_db $build_dir/3_pdn.odb
router_settings
read_sdc $flow_sdc
set_parasitics
set_cell_limits

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Each unpacked-marks register drives one slice pin, and the mark decoder behind all 256 follows wherever they
# stand. Left to the placer, they gathered west of the centre and their nets ran up to 150 um along the middle
# channel. Each now stands in the row beside its slice's edge, at the pin that it drives, and is held there while
# the placer spreads the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set marks_by_slice [dict create]
foreach inst [$block getInsts] {
  if {![string match {u_unpack.marks_inverse*} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
      set pin_box [$load getBBox]
      dict lappend marks_by_slice [[$load getInst] getName] \
        [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
    }
  }
}
set held_marks {}
dict for {slice_name marks} $marks_by_slice {
  set slice [$block findInst $slice_name]
  set slice_box [$slice getBBox]
  set south_row [expr {[$slice_box yMax] < [[$block getCoreArea] yMax] / 2}]
  set halo [expr {round($slice_halo * $dbu)}]
  set chosen NULL
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set row_top [expr {$row_y + [[$row getSite] getHeight]}]
    if {$south_row && $row_y >= [$slice_box yMax] + $halo} {
      if {$chosen eq "NULL" || $row_y < [lindex [$chosen getOrigin] 1]} {
        set chosen $row
      }
    } elseif {!$south_row && $row_top <= [$slice_box yMin] - $halo} {
      if {$chosen eq "NULL" || $row_y > [lindex [$chosen getOrigin] 1]} {
        set chosen $row
      }
    }
  }
  set row_x [lindex [$chosen getOrigin] 0]
  set cursor [$slice_box xMin]
  foreach mark [lsort -integer -index 0 $marks] {
    lassign $mark pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {max($cursor, $pin_x - $width / 2)}]
    set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient [$chosen getOrient]
    $inst setLocation $x [lindex [$chosen getOrigin] 1]
    $inst setPlacementStatus PLACED
    set cursor [expr {$x + $width}]
    lappend held_marks $inst
  }
}

detailed_placement
foreach inst $held_marks {
  $inst setPlacementStatus LOCKED
}
puts "place: [llength $held_marks] unpacked-marks registers at their slice pins"

source flow/conduit_pdu/spares.tcl

# The spill buffer's entries and their read multiplexers stand in the middle channel beside each slice's narrow
# band of read-data pins, where their local density alone overflowed the channel's horizontal tracks. Padding
# spreads them along the slice's column.
set entry_registers [get_cells {u_spill_buffer.g_entry*line_*}]
set read_multiplexers {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $entry_registers -filter "direction == output"]] \
    -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {![string match u_* [get_full_name $cell]]} {
    lappend read_multiplexers $cell
  }
}
set_placement_padding -instances [concat $entry_registers [lsort -unique $read_multiplexers]] \
  -left $spill_padding -right $spill_padding

# the timed placement buffers scan_en and its complement with inverter pairs unless told not to, and the chains
# build their own tree for it
set enable_nets [concat [get_nets -of_objects [get_ports scan_en]] [get_nets -quiet scan_en_n]]
set_dont_touch $enable_nets
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
unset_dont_touch $enable_nets

# chains are ordered by where the first placement put the flops
if {$::env(SCAN) == 1} {
  source flow/common/scan_stitch.tcl
  scan_stitch::by_location
  global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed
}

foreach inst $held_marks {
  $inst setPlacementStatus PLACED
}

# Every port that switches meets a buffer, not logic. The kept reset selects would refuse one on the reset ports
# (RSZ-0085), so they are free while the buffers go in.
set reset_selects [get_cells {*reset_sync.u_reset_select *reset_sync.u_test_mode_inverter}]
unset_dont_touch $reset_selects
buffer_ports
set_dont_touch $reset_selects
estimate_parasitics -placement
repair_design_in_every_mode $test_ports {*}$design_repair_options -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
improve_placement
check_placement
check_constraints $build_dir/reports/4_check_setup.rpt

estimate_parasitics -placement
report_stage $build_dir 4_place
write_stage $build_dir 4_place
