# options of the router's own that the layout scripts pass on
set ::clock_tree_options [list -max_skew $::clock_max_skew]
# nets of ports under case analysis (scan_en, test_mode) are buffered too, which the repair else leaves whole
set ::design_repair_options {-case_ports}

# The router's repair buffers nets that neighbours may throw, over and among the slices, which no limit of the
# specification asks for. Those buffers filled the middle channel, so the cures are off at the top.
if {$::block eq "conduit_pdu"} {
  set_signoff_parts -noise_cures 0
}

# The router's hold repair also pads ends that meet the hold margin narrowly. In the ECO, after the surplus of the
# earlier repairs has been given back, that padding put 1,915 hold buffers back at the top for 5 ends that missed.
set ::eco_repair_options {-hold_missed_only}
