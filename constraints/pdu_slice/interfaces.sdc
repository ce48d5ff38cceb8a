set clk_period [get_property [get_clocks clk] period]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

proc port_bits {bus low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$bus\[$i\]"
  }
  get_ports $names
}

proc input_budget {share ports} {
  global clk_arrival clk_period
  set_input_delay {*}$clk_arrival -max [expr {$share * $clk_period}] $ports
  set_input_delay {*}$clk_arrival -min 0 $ports
}

proc output_budget {share ports} {
  global clk_arrival clk_period
  set_output_delay {*}$clk_arrival -max [expr {$share * $clk_period}] $ports
  set_output_delay {*}$clk_arrival -min 0 $ports
}

# Budgets are shares of the period, so that they scale into scan shift. A path across the boundary has 915 ps at
# speed (943.4 ps less 28 ps of uncertainty), shared as follows.
#   slice register to output pin: 123 ps (84% output delay), leaving the top 792 ps of wire and logic
#   top register to slice input across up to 130 um: 283 ps (30%), leaving the slice 632 ps, which the array inputs
#   and bist_mode need to pass the wrapper multiplexers to the macro pins
#   reset and registered BIST command from the west end, up to 250 um away: 45%
#   neighbour buses, one channel of about 60 ps: own bits arrive at 20%, the relayed half leaves by 41% (56% output
#   delay) after about 200 ps of feedthrough, and arrives at 48%
#   scan_out comes from a lockup latch that opens on the falling edge (25%), and scan_in takes 75%
#   slice_index is tied at the top and takes the least budget of any input, 20%

# fill, resolution, unpack and array ports of the middle channel
input_budget 0.30 [get_ports {fill_valid fill_data[*] fill_start[*]}]
input_budget 0.30 [get_ports {bound_entry[*] unpack_marks[*] unpack_sel}]
input_budget 0.30 [get_ports {array_ce array_we array_addr[*] array_fwd[*] bist_mode}]
input_budget 0.20 [get_ports {slice_index[*]}]
output_budget 0.84 [get_ports {bound_exit[*] rd_bytes[*] rd_marks[*]}]

# reset and BIST from the west end
input_budget 0.45 [get_ports {rst_n bist_ce bist_we bist_addr[*] bist_bg[*] bist_inv bist_cmp}]
output_budget 0.84 [get_ports {bist_fail[*]}]

# lookahead from slice k+1
input_budget 0.20 [port_bits la_in 0 63]
input_budget 0.48 [port_bits la_in 64 111]
output_budget 0.84 [port_bits la_out 0 63]
output_budget 0.56 [port_bits la_out 64 111]

# crossing records from slice k-1
input_budget 0.20 [port_bits carry_in 0 103]
input_budget 0.48 [port_bits carry_in 104 207]
output_budget 0.84 [port_bits carry_out 0 103]
output_budget 0.56 [port_bits carry_out 104 207]

# scan
input_budget 0.45 [get_ports scan_en]
input_budget 0.75 [get_ports {scan_in[*]}]
output_budget 0.25 [get_ports {scan_out[*]}]
