source flow/common/libraries.tcl
source flow/common/parasitics.tcl
source flow/common/port_budgets.tcl
source flow/common/outputs.tcl
source flow/common/settings.tcl

set block pdu_slice
set build_dir $::env(BLOCK_BUILD)
set flow_sdc $::env(FLOW_SDC)
set_thread_count 8

lassign [sram_views {fakeram_256x64 fakeram7_256x32}] macro_lefs macro_views
read_timing_libraries $macro_views

# floorplan: 1:2 outline, rows and sites as derived in the floorplan document
set site asap7sc7p5t
set core_rows 358
set core_sites 885
set core_margin 0.54
set macro_halo 2.0
set edge_pin_layer M6
set edge_pin_pitch_tracks 4
set inner_pin_layers {M5}
set pin_corner_keepout 2.0
set inner_corner_keepout 5.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# placement
set signal_layers M2-M6
set clock_layers M4-M6
# the fixed spare clusters add about 5% to the cell area, so the target is 0.60 rather than 0.62
set place_density 0.60
set routing_adjustment 0.20
# Design repair takes the scan-enable tree too, which the functional constraints hold at 0, and keeps a fifth of
# each slew limit in hand: the routed tree reached 0.323 ns against 0.32 when it was left out.
set test_ports {scan_en}
set slew_margin 20

# spare cells: every site within this Manhattan distance of a spare cell (doc/floorplan.rst), the cover sampled on
# this pitch, and the half width of a cluster
set spare_max_distance 20.0
set spare_sample_pitch 2.0
set spare_cluster_reach 2.0

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 10
set eco_hold_margin 10
# hold slack over every mode that a chain of hold buffers keeps when the ECO gives its surplus back: the repair
# margin and the 5 ps by which hold inside a slice reads worse in flat timing
set hold_surplus_margin 15
# threshold recovery after the ECO: setup and hold slack (ps) that every path through a swapped cell keeps in
# every mode, and the slew (ps) at its loads
set vt_setup_target 26
set vt_hold_target $eco_hold_margin
set vt_max_slew 200
set vt_mode_sdcs [lmap mode {capture mbist shift} {file join [file dirname $flow_sdc] $mode.sdc}]
# Setup slack the repairs keep in hand. At 5 ps the slice signed off at +24 ps only while the flow read its outputs
# 20 ps slow; timed as the sign-off times them, the outputs came out at +16 ps.
set setup_margin 26

# finish
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
