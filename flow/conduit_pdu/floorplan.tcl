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

# Every signal pin stands where release 1.2 has it, on the same layer and with the same shape, so that a chip
# floorplan built for that release takes this one unchanged. The record holds them as release 1.2's abstract
# gives them; doc/floorplan.rst gives the rules by which they were placed.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set stream [open $pin_record]
set pin_name ""
set placed_pins [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^PIN (\S+) DIRECTION \S+ USE (\S+)$} $line all name use]} {
    set pin_name [expr {$use eq "SIGNAL" ? $name : ""}]
  } elseif {[regexp {^  PORT \d+ LAYER (\S+) RECT (\S+) (\S+) (\S+) (\S+)$} $line all layer x0 y0 x1 y1]} {
    if {$pin_name eq ""} {
      continue
    }
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL" || [dict exists $placed_pins $pin_name]} {
      error "pins: $pin_name of $pin_record is no port, or has a second shape"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    dict set placed_pins $pin_name 1
  }
}
close $stream
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && ![dict exists $placed_pins [$bterm getName]]} {
    error "pins: [$bterm getName] has no place in $pin_record"
  }
}
puts "floorplan: [dict size $placed_pins] signal pins from $pin_record"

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
