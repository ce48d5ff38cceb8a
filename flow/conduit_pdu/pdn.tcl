source flow/conduit_pdu/setup.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5/M6 mesh feed the top's own cells in the strips and channels; M7 runs over the
# whole die and takes the slices' M6 pins, M8 and M9 carry the current from the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[dict_options $strap_m7]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $strap_m8]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $strap_m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the cut spacing of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# the slices bring their supply on M6 straps across their whole width; the pairs of M7 straps over
# each slice cross all of them, with the VDD strap just west of the centre line and VSS just east
set slice_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend slice_masters [$inst getMaster]
  }
}
set slice_masters [lsort -unique $slice_masters]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {double([[lindex $slice_masters 0] getWidth]) / $dbu}]
set pair_pitch [dict get $slice_strap_m7 pitch]
set pair_half [expr {([dict get $slice_strap_m7 width] + [dict get $slice_strap_m7 spacing]) / 2}]
# a macro grid's offset counts from the slice's own edge to the first strap's centre
set slice_strap_offset [expr {fmod($slice_width / 2 - $pair_half, $pair_pitch)}]

define_pdn_grid -name slices -macro -cells [lmap master $slice_masters {$master getName}] \
  -voltage_domains CORE -halo $slice_halo -starts_with POWER
add_pdn_stripe -grid slices -layer M7 {*}[dict_options $slice_strap_m7] -offset $slice_strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $build_dir 3_pdn
