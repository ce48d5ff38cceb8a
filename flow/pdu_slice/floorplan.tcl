source flow/pdu_slice/setup.tcl

read_cell_lefs $macro_lefs
read_verilog $::env(NETLIST)
link_design $block
read_sdc $flow_sdc
set_parasitics
set_cell_limits

# outline
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros on the west edge, widest at the outer end, mirrored so that their pins face the logic
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list $inst [[$inst getMaster] getWidth]]
  }
}
set macros [lsort -integer -decreasing -index 1 $macros]

# the macro pins sit on M4 tracks when the origin is on the 48 nm pitch; a halo between
# the macros keeps the lowest pins of the upper one clear of the lower one's obstruction
set m4_pitch 0.048
set macro_y [expr {ceil($core_margin / $m4_pitch) * $m4_pitch}]
set macro_gap [expr {ceil($macro_halo / $m4_pitch) * $m4_pitch}]
foreach entry $macros {
  set inst [lindex $entry 0]
  place_macro -macro_name [$inst getName] -location [list $core_margin $macro_y] -orientation MY
  set macro_y [expr {$macro_y + double([[$inst getMaster] getHeight]) / $dbu + $macro_gap}]
}

# lookahead and carry buses on the long edges: bit j of la_in and la_out (carry_out and carry_in)
# share a height, so that the wires across a vertical channel run straight.
# Bits that the slice passes through (la j to la j+64, carry j to carry j+104) are neighbours.
set edge_bits {}
for {set j 0} {$j < 48} {incr j} {
  lappend edge_bits [list la $j] [list la [expr {$j + 64}]]
}
for {set j 48} {$j < 64} {incr j} {
  lappend edge_bits [list la $j]
}
for {set j 0} {$j < 104} {incr j} {
  lappend edge_bits [list carry $j] [list carry [expr {$j + 104}]]
}

set track_pitch 0.064
set track_offset 0.016
set pin_pitch [expr {$edge_pin_pitch_tracks * $track_pitch}]
set top_track [expr {floor(($die_height - $pin_corner_keepout - $track_offset) / $track_pitch)}]
set pin_y [expr {$track_offset + $top_track * $track_pitch}]
foreach bit $edge_bits {
  lassign $bit bus index
  if {$bus eq "la"} {
    set east la_in\[$index\]
    set west la_out\[$index\]
  } else {
    set east carry_out\[$index\]
    set west carry_in\[$index\]
  }
  place_pin -pin_name $east -layer $edge_pin_layer -location [list $die_width $pin_y] -force_to_die_boundary
  place_pin -pin_name $west -layer $edge_pin_layer -location [list 0 $pin_y] -force_to_die_boundary
  set pin_y [expr {$pin_y - $pin_pitch}]
}

# every other port on the inner short edge, which faces the middle channel
set inner_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(la_in|la_out|carry_in|carry_out)\[} $name]} {
    lappend inner_ports $name
  }
}
# The inner pins keep further from the corners than the others. At the top, a slice corner's gcell lies half over
# the slice, and the pins nearest the corner put it over its tracks.
set_io_pin_constraint -pin_names $inner_ports -region top:*
place_pins -hor_layers $edge_pin_layer -ver_layers $inner_pin_layers -corner_avoidance $inner_corner_keepout

# rows are cut around the macros with a halo that leaves room for pin access and hold buffers
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

if {$::env(SCAN) == 1} {
  source flow/common/scan_swap.tcl
}

report_design_area
write_stage $build_dir 2_floorplan
