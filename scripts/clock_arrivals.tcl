# core-clock arrival of each register group and of the slices' clock pins, midway between early and late, at the
# slow and the fast corner, on a level's final database and parasitics; the table of the floorplan document
source flow/$::env(ARRIVAL_BLOCK)/setup.tcl

read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
foreach corner [dict keys $corner_process] {
  read_spef -corner $corner $::env(ARRIVAL_SPEF)
}

# groups by the name of the register, first match wins
set groups {
  {slice clock pins}          {u_slice*/clk}
  {L2 fill registers (A0)}    {u_fill_stage.*}
  {spill entries}             {u_spill_buffer.g_entry*}
  {spill output registers}    {u_spill_buffer.spill_*}
  {fetch response registers}  {u_fetch_response.*}
  {arbiter}                   {u_arbiter.*}
  {pack and unpack}           {u_pack.* u_unpack.*}
  {resolution}                {u_resolve.*}
  {other core-clock registers} {*}
}

proc midway {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set pins [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
set slice_pins [get_pins -quiet u_slice*/clk]
set times [dict create]
foreach pin [concat $slice_pins $pins] {
  set name [get_full_name $pin]
  if {[dict exists $times $name]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] && ![string match u_slice* $name]} {
    continue
  }
  set group ""
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $label
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  set slow [midway $pin slow]
  set fast [midway $pin fast]
  if {$slow eq "" || $fast eq ""} {
    continue
  }
  dict set times $name [list $group $slow $fast]
}
if {[dict size $times] == 0} {
  error "clock_arrivals: no register of clk has an arrival"
}

puts [format "%-28s %6s  %-23s  %-23s" group count "slow mean (min, max)" "fast mean (min, max)"]
foreach {label patterns} $groups {
  set slow {}
  set fast {}
  dict for {name entry} $times {
    if {[lindex $entry 0] eq $label} {
      lappend slow [lindex $entry 1]
      lappend fast [lindex $entry 2]
    }
  }
  if {[llength $slow] == 0} {
    continue
  }
  set mean_slow [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  set mean_fast [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
  puts [format "%-28s %6d  %5.1f (%5.1f, %5.1f)    %5.1f (%5.1f, %5.1f)" $label [llength $slow] \
    $mean_slow [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    $mean_fast [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}
puts [format "mean of the registers: %.1f ps slow, %.1f ps fast" [mean_clock_arrival clk slow] \
  [mean_clock_arrival clk fast]]
