set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

proc fail {message} {
  puts "clock_figures: FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set liberty_dir [need $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
foreach flavor {L SL R} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release.lib.gz]
  }
  read_liberty [need $liberty_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib]
}
foreach view $::env(CLOCK_MACRO_VIEWS) {
  read_liberty [need $view]
}

read_db [need $::env(CLOCK_DB)]
read_spef [need $::env(CLOCK_SPEF)]
set ::clock_tree_built 1
read_sdc [need constraints/$level/func.sdc]
set_propagated_clock [all_clocks]

with_output_to_variable area {report_design_area}
if {![regexp {([0-9.]+)% utilization} $area -> utilization]} {
  fail "$level: cannot read the utilization from '[string trim $area]'"
}

set rows {}
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  with_output_to_variable setup {report_clock_skew -clock $clock -digits 1}
  with_output_to_variable hold {report_clock_skew -hold -clock $clock -digits 1}
  with_output_to_variable latency {report_clock_latency -clock $clock -digits 1}
  puts "$setup\n$hold\n$latency"
  if {![regexp {(-?[0-9.]+) setup skew} $setup -> setup_skew]} {
    fail "$level $corner $name: cannot read the setup skew"
  }
  if {![regexp {(-?[0-9.]+) hold skew} $hold -> hold_skew]} {
    fail "$level $corner $name: cannot read the hold skew"
  }
  if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $latency -> earliest latest]} {
    fail "$level $corner $name: cannot read the insertion delay"
  }
  lappend rows [list $level $corner $name $utilization $setup_skew $hold_skew $earliest $latest]
}
if {![llength $rows]} {
  fail "$level: the constraints define no clock"
}

set stream [open $report w]
foreach row $rows {
  puts $stream "row $row"
}
close $stream
