# core, APB and TAP clocks at speed
create_clock -name clk -period 943.4 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]

# The TAP's instruction register, start level and jtag_tdo load on the falling edge of jtag_tck, so the paths from
# the controller state and the shift registers into them, and from them into the capture, take half a period.

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The three clocks have no phase relation. -allow_paths keeps the crossings below timed by their own bounds, which
# plain asynchronous groups would remove.
set_clock_groups -asynchronous -allow_paths -group clk -group apb_pclk -group jtag_tck

# crossings between the domains
set crossing_bound 943.4

# PACK_EN into the core synchronizer, and scan from APB flops through their lockup latch
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# STATUS into the APB synchronizers, and scan into APB flops
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_pclk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# the BIST start level into the core synchronizer, and scan from TAP flops through their lockup latch
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks jtag_tck] -to [get_clocks clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# busy and done into the TAP synchronizers, the failure record that the synchronized done qualifies, and scan into
# TAP flops
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks jtag_tck]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
