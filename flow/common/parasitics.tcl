set rc_rules $platform_dir/rcx_patterns.rules

# the platform gives M8 and M9 no resistance, which stops grid analysis;
# clock wires are estimated on M5, where the trees are routed
proc set_parasitics {} {
  global platform_dir rc_rules
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
  set_extraction_rules_file $rc_rules
}
