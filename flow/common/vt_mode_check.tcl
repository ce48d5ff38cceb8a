# one mode's check of the threshold swaps: the swapped cells on its paths under the targets, into VT_BACK
source flow/$::env(VT_BLOCK)/setup.tcl

read_db $::env(VT_DB)
set ::clock_tree_built 1
read_constraints $::env(VT_SDC)
set_propagated_clock [all_clocks]
set_parasitics
foreach corner [dict keys $corner_process] {
  read_spef -corner $corner $::env(VT_SPEF)
}
align_port_budgets

set swapped [dict create]
set in [open $::env(VT_SWAPPED)]
foreach line [split [read $in] \n] {
  if {[llength $line] == 2} {
    dict set swapped [lindex $line 0] [lindex $line 1]
  }
}
close $in

set back {}
for {set round 0} {$round < 50} {incr round} {
  set found 0
  foreach {kind target} [list max $::env(VT_SETUP) min $::env(VT_HOLD)] {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max [expr {$target - 1e-3}]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] [dict get $swapped $name]
          dict unset swapped $name
          lappend back $name
          incr found
        }
      }
    }
  }
  if {$found == 0} {
    break
  }
}

set out [open $::env(VT_BACK) w]
foreach name $back {
  puts $out $name
}
close $out
puts "vt_mode_check [file tail $::env(VT_SDC)]: [llength $back] cells back"
