# The constraints count each port budget from the register nearest the mean clock arrival, which the sign-off
# picks in a session of one corner. A flow session holds both corners, and no register of the top sits at the mean
# of both: on release 1.5 the chosen one stood 9 ps before the mean at SS and 12 ps before it at FF. Once the
# parasitics are in, late budgets are moved by the register's offset from the mean at the slow corner and early
# ones by its offset at the fast corner.
# At an output the router times the reference register's other edge, early for setup and late for hold, and takes
# the pessimism of the clock path that the register shares with the launching one back, where the sign-off takes the
# same edge as the check and no such credit. The slice's outputs read 17 ps and the top's up to 42 ps (in scan
# shift) slower than in the sign-off. Output budgets are moved by the register's spread between early and late
# arrival, and then each port by the credit on its worst path. A session of one corner needs none of this.
namespace eval port_budgets {
  variable calls {}
}

proc port_budgets::record {command args} {
  variable calls
  lappend calls [list $command $args]
  uplevel 1 [list port_budgets::$command {*}$args]
}

proc read_constraints {sdc} {
  set port_budgets::calls {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::port_budgets::$command
    interp alias {} ::$command {} port_budgets::record $command
  }
  set failed [catch {uplevel 1 [list read_sdc $sdc]} message options]
  foreach command {set_input_delay set_output_delay} {
    interp alias {} ::$command {}
    rename ::port_budgets::$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
}

proc align_port_budgets {} {
  global corner_process
  if {[dict size $corner_process] < 2 || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  set offsets [dict create]
  set moved 0
  set outputs {}
  foreach call $port_budgets::calls {
    lassign $call command arguments
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set reference [lsearch -exact $arguments -reference_pin]
    if {$reference < 0} {
      continue
    }
    if {"-add_delay" in $arguments} {
      error "align_port_budgets: $command with -add_delay is not moved"
    }
    set pin_object [lindex $arguments [expr {$reference + 1}]]
    set pin [get_full_name $pin_object]
    if {![dict exists $offsets $clock,$pin]} {
      set sinks [::clock_arrival::sinks $clock]
      set offset [dict create]
      foreach corner {slow fast} {
        set times [dict get $sinks $corner]
        set mean [::clock_arrival::mean $times]
        set found ""
        dict for {sink time} $times {
          if {[get_full_name $sink] eq $pin} {
            set found $time
            break
          }
        }
        if {$found eq ""} {
          error "align_port_budgets: reference $pin of $clock has no arrival at $corner"
        }
        dict set offset $corner [expr {$found - $mean}]
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin_object}
        if {![regexp "\\([string map {. \\.} $clock] \\^\\) r (\\S+):(\\S+)" $text -> early late] ||
            ![string is double -strict $early] || ![string is double -strict $late]} {
          error "align_port_budgets: no arrival of $clock at $pin at $corner: $text"
        }
        dict set offset spread_$corner [expr {$late - $early}]
      }
      dict set offsets $clock,$pin $offset
      puts [format "port budgets of %s: reference %s at %+.1f ps from the mean at the slow corner, %+.1f ps at the fast,\
 spread %.1f and %.1f ps" $clock $pin [dict get $offset slow] [dict get $offset fast] [dict get $offset spread_slow] \
        [dict get $offset spread_fast]]
    }
    set offset [dict get $offsets $clock,$pin]
    set corner [expr {"-min" in $arguments ? "fast" : "slow"}]
    set sign [expr {$command eq "set_input_delay" ? -1 : 1}]
    set delay [lindex $arguments end-1]
    if {![string is double -strict $delay]} {
      error "align_port_budgets: no delay in $command $arguments"
    }
    set move [expr {$sign * [dict get $offset $corner]}]
    if {$command eq "set_input_delay"} {
      $command {*}[lreplace $arguments end-1 end-1 [expr {$delay + $move}]]
      incr moved
      continue
    }
    set move [expr {$move + ($corner eq "slow" ? -1 : 1) * [dict get $offset spread_$corner]}]
    $command {*}[lreplace $arguments end-1 end-1 [expr {$delay + $move}]]
    lappend outputs [list $command $arguments [expr {$delay + $move}] $corner]
    incr moved
  }

  # the credit of each output's worst path, read before any budget changes again
  set credited {}
  foreach output $outputs {
    lassign $output command arguments delay corner
    set kind [expr {$corner eq "slow" ? "max" : "min"}]
    foreach port [lindex $arguments end] {
      set credit 0.0
      foreach path [find_timing_paths -to $port -path_delay $kind -corner $corner] {
        with_output_to_variable text {report_checks -to $port -path_delay $kind -corner $corner -format full_clock -digits 6}
        regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism\s*$} $text -> credit
        break
      }
      lappend credited [list $command [lrange $arguments 0 end-1] [expr {$delay + $credit}] $port]
    }
  }
  foreach entry $credited {
    lassign $entry command options delay port
    $command {*}[lreplace $options end end $delay] $port
  }
  return $moved
}
