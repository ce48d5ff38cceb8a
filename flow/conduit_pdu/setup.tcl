source flow/common/libraries.tcl
source flow/common/parasitics.tcl
source flow/common/outputs.tcl
source flow/common/settings.tcl

set block conduit_pdu
set build_dir $::env(BLOCK_BUILD)
set flow_sdc $::env(FLOW_SDC)
set slice_views $::env(SLICE_VIEWS)
# four threads: the top's runs repeat exactly at a fixed count, and its records were made at four
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

set macro_lefs [list $slice_views/pdu_slice.lef]
set macro_views [dict create slow $slice_views/pdu_slice_slow.lib fast $slice_views/pdu_slice_fast.lib \
  typical $slice_views/pdu_slice_typical.lib]
read_timing_libraries $macro_views

# floorplan: widths of the strips, channels and margins around the eight slices
set site asap7sc7p5t
set core_margin 1.08
set west_end 12.0
set east_margin 10.0
set south_strip 20.0
set north_strip 20.0
set middle_channel 12.0
set vertical_channel 10.0
set slice_halo 1.08
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# power grid: rails, M5/M6 mesh for the top's own cells, M7 over the strips and channels, pairs of M7
# straps over each slice, M8 and M9 under the bumps (VDD bumps at 12.5 + 50n, VSS at 37.5 + 50n in both
# axes). M8 and M9 take the widest strap that the rules allow, 2 um, at the wide-metal spacing of 1 um:
# VDD centres at 3 + 6n and VSS at 6 + 6n (1.08, the core margin, past the offset), so every 16 um bump
# pad covers two or three straps of its rail. doc/floorplan.rst derives the sizes.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 4.456 pitch 10.0 offset 2.5}
set strap_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 1.92}
set strap_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 1.92}
# The power analysis feeds a slice's current into each of its M6 supply pins at the slice's centre, so a
# VDD and a VSS strap on M7 stand either side of the centre line, and the others every 10 um from them.
set slice_strap_m7 {width 0.544 spacing 0.2 pitch 10.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# placement
set signal_layers M2-M7
set clock_layers M4-M7
# The top's cells fill about a third of the free area. A target of 0.45 rather than 0.55 spreads the clusters that
# form at each slice's pin bands in the middle channel, whose horizontal tracks they used up.
set place_density 0.45
# sites kept free either side of each spill-buffer entry register and read multiplexer
set spill_padding 3
# The placer's congestion estimate keeps a quarter of the tracks in reserve, the global route a tenth.
set routing_adjustment 0.25
set route_adjustment 0.10
# Design repair keeps a fifth of each slew limit in hand: on routed wires, nets of 260 to 290 um between the
# strips and the slices came out up to 37% over the placement estimate.
set slew_margin 20
# ports that the functional constraints hold, whose nets design repair still takes
set test_ports {scan_en test_mode}
set cap_margin 10

# clock tree
# no cell under x8 in the tree: a BUFx4f on a long branch clocked two port registers 52 ps after the mean
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 0
set eco_hold_margin 0
set slew_repeater BUFx6f_ASAP7_75t_L
# setup slack kept in hand for the detailed route, which moved some paths by 40 ps from the global route
set setup_margin 15

# finish
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
