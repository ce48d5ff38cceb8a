# options of the router's own that the layout scripts pass on
set ::clock_tree_options [list -max_skew $::clock_max_skew]
# nets of ports under case analysis (scan_en, test_mode) are buffered too, which the repair else leaves whole
set ::design_repair_options {-case_ports}

# The router's repair buffers nets that neighbours may throw, over and among the slices, which no limit of the
# specification asks for. Those buffers filled the middle channel, so the cures are off at the top.
if {$::block eq "conduit_pdu"} {
  set_signoff_parts -noise_cures 0
}

# The top's tree took SLVT copies of over half its buffers, at a sixth more power. It is pointed at the LVT library
# that the slice's tree uses, which in release 1.5 did not hold the flavour (571 of 762 buffers SLVT).
if {$::block eq "conduit_pdu"} {
  lappend ::clock_tree_options -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120
}
