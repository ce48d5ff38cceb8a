# leakage of a level at one corner, for its hand-off Liberty view; a hardened block counts with its own figure
set view_corner $::env(VIEW_CORNER)
set corner_process [dict create $view_corner [dict get {slow SS fast FF typical TT} $view_corner]]
source flow/$::env(VIEW_BLOCK)/setup.tcl
read_db $::env(VIEW_DB)

set below 0.0
if {[info exists ::env(VIEW_BELOW)] && $::env(VIEW_BELOW) ne ""} {
  set in [open $::env(VIEW_BELOW)]
  set below [lindex [read $in] 1]
  close $in
}

set total 0.0
set blocks 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {$cell eq "pdu_slice"} {
    incr blocks
    set total [expr {$total + $below}]
    continue
  }
  set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
}
if {$blocks > 0 && $below == 0.0} {
  puts "Error: $blocks hardened blocks and no leakage figure for them"
  exit 1
}
set out [open $::env(VIEW_OUT) w]
puts $out "leakage_w $total"
close $out
puts "leakage at $view_corner: [format %.6f [expr {$total * 1e3}]] mW ($blocks hardened blocks)"
