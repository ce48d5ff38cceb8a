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

# The router's own extraction gave the long top-level nets about a tenth less coupling capacitance than OpenROAD's
# extractor, which the sign-off runs, and the spill read path then read 20 ps faster in every stage that repairs on
# extracted wires. The wires are extracted by OpenROAD from a DEF of the database instead (extract_wires.tcl), and
# the SPEF is read for each corner.
proc extract_wires {spef} {
  global corner_process macro_lefs
  set def [file rootname $spef]_extract.def
  write_def $def
  set extractor [auto_execok [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]]
  if {$extractor eq ""} {
    error "extract_wires: no OpenROAD to extract with"
  }
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) [cell_lef_files $macro_lefs]
  set ::env(EXTRACT_THREADS) 4
  exec {*}$extractor -no_init -exit flow/common/extract_wires.tcl > [file rootname $spef]_extract.log 2>@1
  file delete $def
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $spef
  }
  align_port_budgets
}
