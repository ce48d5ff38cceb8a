source flow/conduit_pdu/setup.tcl

read_cell_lefs $macro_lefs
read_verilog $::env(NETLIST)
link_design $block
read_sdc $flow_sdc
set_parasitics
set_cell_limits

# the reset selects keep the AND-OR that the RTL instantiates, with no consensus term
set_dont_touch [get_cells {*reset_sync.u_reset_select *reset_sync.u_test_mode_inverter}]

# the slices, by their master, and the outline that they set
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set slice_master [[[ord::get_db_block] findInst [lindex $slices 0]] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

set die_width [expr {$west_end + 4 * $slice_width + 3 * $vertical_channel + $east_margin}]
set die_height [expr {$south_strip + 2 * $slice_height + $middle_channel + $north_strip}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# two rows of four in a snake: u_slice0 to u_slice3 west to east in the south row, u_slice4 to
# u_slice7 east to west in the north row turned R180, so that every inner edge faces the middle
# channel and every east edge the next slice. Column c holds slices c and 7 - c.
set south_y $south_strip
set north_y [expr {$south_strip + $slice_height + $middle_channel}]
for {set column 0} {$column < 4} {incr column} {
  set x($column) [expr {$west_end + $column * ($slice_width + $vertical_channel)}]
}
foreach name $slices {
  regexp {(\d+)$} $name all index
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x($index) $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x([expr {7 - $index}]) $north_y] -orientation R180
  }
}

# the clock enters on the west edge at the middle channel
set middle_y [expr {$south_strip + $slice_height + $middle_channel / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $middle_y] -force_to_die_boundary

# line bytes, check bytes, marks and selectors sit under the column of the slice that holds them
for {set column 0} {$column < 4} {incr column} {
  set south_pins {}
  set north_pins {}
  foreach slice [list $column [expr {7 - $column}]] {
    for {set bit [expr {64 * $slice}]} {$bit < 64 * $slice + 64} {incr bit} {
      lappend south_pins l2_fill_data\[$bit\] l2_spill_data\[$bit\]
      lappend north_pins fetch_rsp_bytes\[$bit\]
    }
    for {set bit [expr {8 * $slice}]} {$bit < 8 * $slice + 8} {incr bit} {
      lappend south_pins l2_fill_check\[$bit\] l2_spill_check\[$bit\]
      lappend north_pins fetch_rsp_sel\[$bit\]
    }
    for {set bit [expr {32 * $slice}]} {$bit < 32 * $slice + 32} {incr bit} {
      lappend north_pins fetch_rsp_marks\[$bit\]
    }
  }
  set low [expr {$x($column) - $vertical_channel / 2}]
  set high [expr {$x($column) + $slice_width + $vertical_channel / 2}]
  set_io_pin_constraint -pin_names $south_pins -region bottom:$low-$high
  set_io_pin_constraint -pin_names $north_pins -region top:$low-$high
}

# L2 control south, fetch control north, APB, TAP, reset, test and scan west
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set_io_pin_constraint -region bottom:* -pin_names [port_names {l2_fill_valid l2_fill_ready l2_fill_index[*]
  l2_fill_start[*] l2_evict_* l2_spill_valid l2_spill_ready l2_spill_index[*]}]
set_io_pin_constraint -region top:* -pin_names [port_names {fetch_valid fetch_ready fetch_index[*] fetch_rsp_valid
  fetch_rsp_retry}]
set_io_pin_constraint -region left:* -pin_names [port_names {apb_* jtag_* rst_n test_mode scan_en scan_in[*]
  scan_out[*]}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0

# the vertical channels and the east margin carry the neighbour buses across; soft blockages
# keep the placed logic in the strips and the middle channel, and leave the channels to repeaters.
for {set column 0} {$column < 4} {incr column} {
  set channel_x0 [expr {$x($column) + $slice_width}]
  set channel_x1 [expr {$column < 3 ? $x([expr {$column + 1}]) : $die_width - $core_margin}]
  foreach {y0 y1} [list $south_y [expr {$south_y + $slice_height}] $north_y [expr {$north_y + $slice_height}]] {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($channel_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($channel_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

if {$::env(SCAN) == 1} {
  source flow/common/scan_swap.tcl
}

report_design_area
write_stage $build_dir 2_floorplan
