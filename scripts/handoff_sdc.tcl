# one corner to a session, as sign-off times them, so that the reference register of the port budgets is the one
# nearest this corner's mean
set corner $::env(HANDOFF_CORNER)
set corner_process [dict create $corner [dict get {slow SS fast FF typical TT} $corner]]
source flow/$::env(HANDOFF_BLOCK)/setup.tcl
set output $::env(HANDOFF_SDC)

read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
set_parasitics
read_spef -corner $corner $build_dir/views/view_$corner.spef

read_sdc $flow_sdc
set_propagated_clock [all_clocks]
write_sdc $output.raw

set stream [open $output.raw]
set text [read $stream]
close $stream
file delete $output.raw

# The driving cell is written with this corner's library name, which a session at another corner lacks.
# Without the name, each corner finds the cell in its own library.
set text [regsub -all -- {-library \S+ } $text {}]

# early or late arrival of a clock edge at a register clock pin, counted from the edge
proc edge_latency {pin clock edge side} {
  if {![get_property [get_pins $pin] is_register_clock]} {
    error "handoff sdc: the reference pin $pin is no register clock pin"
  }
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
  set mark [expr {$edge eq "fall" ? "v" : "^"}]
  set head "($clock $mark) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head] - 2}] end] {r %s f %s} rise fall] != 2} {
    error "handoff sdc: no arrival of $clock $edge at $pin in:\n$report"
  }
  set times [split [expr {$edge eq "fall" ? $fall : $rise}] :]
  if {[llength $times] != 2 || ![string is double -strict [lindex $times 0]] ||
      ![string is double -strict [lindex $times 1]]} {
    error "handoff sdc: $clock $edge reaches $pin as $rise rising, $fall falling"
  }
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "fall" ? 1 : 0}]]]
  expr {[lindex $times [expr {$side eq "min" ? 0 : 1}]] - $time}
}

# Timers read a delay with -reference_pin differently. Sign-off counts an output's setup from the register's late
# arrival and its hold from the early one, where the router takes the early arrival with reconvergence credit for
# setup and the late one for hold. Each such delay is written against the clock edge with this corner's arrival at
# the register added in, so that every timer gives sign-off's budgets.
set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set lines {}
set folded 0
set references [dict create]
foreach line [split $text \n] {
  if {![regexp $pattern $line -> command direction value options pin ports]} {
    lappend lines $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "handoff sdc: no clock in $line"
  }
  set edge [expr {[regexp -- {-clock_fall} $options] ? "fall" : "rise"}]
  set sides [regexp -all -inline -- {-min|-max} $options]
  if {![llength $sides]} {
    set sides {-min -max}
    set options "-add_delay [regsub -- {-add_delay ?} $options {}]"
  }
  set options [regsub -all -- {-min |-max } $options {}]
  foreach side $sides {
    set latency [edge_latency $pin $clock $edge [string range $side 1 end]]
    dict set references "$pin $clock $edge [string range $side 1 end]" [format %.1f $latency]
    set delay [expr {$direction eq "input" ? $value + $latency : $value - $latency}]
    lappend lines [format "%s %.4f %s%s %s" $command $delay $options $side $ports]
  }
  incr folded
}
if {[regexp -- {-reference_pin} [join $lines \n]]} {
  error "handoff sdc: a reference pin is left in a line that the writer did not fold"
}
puts "handoff sdc: $folded port delays folded with the arrival at corner $corner"
dict for {reference latency} $references {
  puts "handoff sdc: $reference $latency ps"
}

set stream [open $output w]
puts -nonewline $stream [join $lines \n]
close $stream
