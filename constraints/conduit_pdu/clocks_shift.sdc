# scan shift: the tester drives all three clocks from one 100 MHz edge
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name jtag_tck -period 10000 [get_ports jtag_tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional crossings keep the bound that they have at speed. Their D inputs capture nothing while scan_en is high,
# and the domains' trees are not balanced to each other, so they have no hold check. Scan crossings stay fully timed.
set crossing_bound 943.4

# the PACK_EN synchronizer from APB
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_pins {u_pack_enable_sync.sync_first*/D}]
# PACK_EN synchronizer, no hold check
set_false_path -hold -from [get_clocks apb_pclk] -to [get_pins {u_pack_enable_sync.sync_first*/D}]

# the FWD_DIS synchronizer from APB
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_pins {u_fwd_disable_sync.sync_first*/D}]
# FWD_DIS synchronizer, no hold check
set_false_path -hold -from [get_clocks apb_pclk] -to [get_pins {u_fwd_disable_sync.sync_first*/D}]

# the STATUS synchronizers into APB
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_pins {u_apb_regs.u_status_sync.sync_first*/D}]
# STATUS synchronizers, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_apb_regs.u_status_sync.sync_first*/D}]

# the BIST start synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks jtag_tck] -to [get_pins {u_bist_ctrl.u_start_sync.sync_first*/D}]
# BIST start synchronizer, no hold check
set_false_path -hold -from [get_clocks jtag_tck] -to [get_pins {u_bist_ctrl.u_start_sync.sync_first*/D}]

# busy and done synchronizers, and the failure record captured into the TAP data register
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_pins {u_tap.u_status_sync.sync_first*/D u_tap.data_shift*/D}]
# busy and done synchronizers and the failure record, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_tap.u_status_sync.sync_first*/D u_tap.data_shift*/D}]
