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

# extracted wires reach the timer through a SPEF file, read for each corner
proc extract_wires {spef} {
  global rc_rules corner_process
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $spef
  }
}
