set clk_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks apb_pclk] period]
set jtag_period [get_property [get_clocks jtag_tck] period]

# Slice 0's carry_in and slice 7's la_in are tied to zero, so the halves that these slices relay are zero too. The
# slice's timing view has no function for its feedthroughs, so the constant is stated at their outputs.
set relayed_zero {}
for {set bit 104} {$bit < 208} {incr bit} {
  lappend relayed_zero "u_slice0/carry_out\[$bit\]"
}
for {set bit 64} {$bit < 112} {incr bit} {
  lappend relayed_zero "u_slice7/la_out\[$bit\]"
}
# relays of the tied slice inputs are constant
set_case_analysis 0 [get_pins $relayed_zero]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_pclk]
set jtag_arrival [at_mean_arrival jtag_tck]

proc input_budget {arrival max ports} {
  set_input_delay {*}$arrival -max $max $ports
  set_input_delay {*}$arrival -min 0 $ports
}

proc output_budget {arrival max ports} {
  set_output_delay {*}$arrival -max $max $ports
  set_output_delay {*}$arrival -min 0 $ports
}

# in scan shift every port but the TAP's takes half the period
if {$sdc_mode eq "shift"} {
  set l2_budget [expr {0.5 * $clk_period}]
  set fetch_budget [expr {0.5 * $clk_period}]
} else {
  set l2_budget 613
  set fetch_budget 425
}

# L2 fill, evict and spill
input_budget $clk_arrival $l2_budget [get_ports l2_* -filter "direction == input"]
output_budget $clk_arrival $l2_budget [get_ports l2_* -filter "direction == output"]

# fetch
input_budget $clk_arrival $fetch_budget [get_ports fetch_* -filter "direction == input"]
output_budget $clk_arrival $fetch_budget [get_ports fetch_* -filter "direction == output"]

# APB
input_budget $apb_arrival [expr {0.5 * $apb_period}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
output_budget $apb_arrival [expr {0.5 * $apb_period}] [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# TAP: TDO leaves on the falling edge
input_budget $jtag_arrival [expr {0.5 * $jtag_period}] [get_ports {jtag_tms jtag_tdi}]
output_budget $jtag_arrival [expr {0.25 * $jtag_period}] [get_ports jtag_tdo]

# test
input_budget $clk_arrival [expr {0.5 * $clk_period}] [get_ports {test_mode scan_en scan_in[*]}]
output_budget $clk_arrival [expr {0.5 * $clk_period}] [get_ports {scan_out[*]}]

# resets
input_budget $clk_arrival [expr {0.5 * $clk_period}] [get_ports rst_n]
input_budget $apb_arrival [expr {0.5 * $apb_period}] [get_ports apb_presetn]
input_budget $jtag_arrival [expr {0.5 * $jtag_period}] [get_ports jtag_trst_n]

# The resets are asynchronous. Assertion reaches the synchronizers, and in test modes the port drives every reset of
# its domain: two periods of the domain clock bound that spread.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
# core reset, asynchronous: no hold check
set_false_path -hold -from [get_ports rst_n]

# The readies fall with their domain's synchronized reset, which the reset port clears asynchronously, so that no
# ready is high at an edge at which its reset is asserted. Like the rest of the reset's spread, the port reaches them
# within two periods of the domain clock, counted as the port budgets from the mean clock arrival at the registers,
# and the bound adds both ports' budgets.
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period + 2 * $clk_period + $l2_budget}] \
  -from [get_ports rst_n] -to [get_ports {l2_fill_ready l2_evict_ready}]
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period + 2 * $clk_period + $fetch_budget}] \
  -from [get_ports rst_n] -to [get_ports fetch_ready]
set_max_delay -ignore_clock_latency [expr {3 * $apb_period}] -from [get_ports apb_presetn] -to [get_ports apb_pready]

# APB reset, bounded as the core reset
set_max_delay -ignore_clock_latency [expr {2 * $apb_period}] -from [get_ports apb_presetn]
# APB reset, asynchronous: no hold check
set_false_path -hold -from [get_ports apb_presetn]

# TAP reset, bounded as the core reset
set_max_delay -ignore_clock_latency [expr {2 * $jtag_period}] -from [get_ports jtag_trst_n]
# TAP reset, asynchronous: no hold check
set_false_path -hold -from [get_ports jtag_trst_n]
