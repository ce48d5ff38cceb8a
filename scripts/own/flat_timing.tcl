set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set slices 8

proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# cell and macro timing of one corner, so that no view mixes corners
set liberty_dir [need $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
foreach flavor {L SL R} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [need $liberty_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release.lib.gz]
  }
  read_liberty [need $liberty_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty [need $liberty_dir/$macro.lib]
}

# the slice's netlist defines the module that the top instantiates eight times
read_verilog [need $::env(FLAT_SLICE_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design conduit_pdu

read_spef [need $::env(FLAT_TOP_SPEF)]
set slice_spef [need $::env(FLAT_SLICE_SPEF)]
for {set k 0} {$k < $slices} {incr k} {
  read_spef -path u_slice$k $slice_spef
}

set ::clock_tree_built 1
read_sdc [need constraints/conduit_pdu/$mode.sdc]
# the slices' macros take the derate that the slice is closed with, which the top's constraints cannot name
source [need constraints/pdu_slice/derates.sdc]
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "$mode $corner: cannot read the parasitic annotation from '[string trim $annotation]'"
}

# Unannotated drivers by kind. A driver with loads and no parasitics would time too well, so it fails the check.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set kinds [dict create unread_input 0 spare_output 0 unloaded 0 tie 0 slice_output 0 spare_cell 0 loaded 0]
set listed 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set master ""
  if {$pin ne ""} {
    # an open output, such as a spare cell's, has no net
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net ""
    }
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$lib_cell ne "" && $lib_cell ne "NULL"} {
      set master [get_property $lib_cell name]
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  incr listed
  set loads 0
  if {$net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set port [get_ports -quiet [get_full_name $net]]
    if {$port ne "" && $port ne "NULL" && [get_property $port direction] eq "output"} {
      incr loads
    }
  }
  if {$loads > 0} {
    dict incr kinds loaded
    puts "flat_timing: unannotated driver with $loads loads: $name"
  } elseif {$pin eq ""} {
    dict incr kinds unread_input
  } elseif {[regexp {(^|/)spare_c[0-9]+_} $name]} {
    dict incr kinds spare_cell
  } elseif {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]] > 1} {
    dict incr kinds spare_output
  } elseif {[string match TIE* $master]} {
    dict incr kinds tie
  } elseif {$master eq "pdu_slice"} {
    dict incr kinds slice_output
  } else {
    dict incr kinds unloaded
    if {[dict get $kinds unloaded] <= 5} {
      puts "flat_timing: unannotated driver of no load: $name ($master)"
    }
  }
}
if {$listed != $unannotated} {
  fail "$mode $corner: $listed unannotated drivers listed, $unannotated counted"
}
puts "flat_timing: unannotated drivers by kind: $kinds"
if {[dict get $kinds loaded] > 0} {
  fail "$mode $corner: [dict get $kinds loaded] unannotated drivers have loads"
}

# slack in ps, the SDC's unit
set figures [list unannotated $unannotated partial $partial instances [llength [get_cells -hierarchical *]]]
dict for {kind count} $kinds {
  lappend figures unannotated_$kind $count
}
foreach {name command} {
  setup_wns {report_worst_slack -max -digits 2}
  setup_tns {report_tns -max -digits 2}
  hold_wns {report_worst_slack -min -digits 2}
  hold_tns {report_tns -min -digits 2}
} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    fail "$mode $corner: cannot read $name from '[string trim $text]'"
  }
  lappend figures $name $value
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set stream [open $report w]
puts $stream "mode $mode corner $corner $figures"
close $stream
puts "flat_timing: $mode $corner $figures"
