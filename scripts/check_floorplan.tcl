set block $::env(CHECK_BLOCK)
source flow/$block/setup.tcl
read_db $::env(CHECK_DB)

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set design [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$design getDieArea]
set core [$design getCoreArea]
set macros {}
set cells {}
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

# utilization: standard cells over the core that the macros and their halos leave
set halo [expr {$block eq "pdu_slice" ? $macro_halo : $slice_halo}]
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
foreach inst $macros {
  set box [$inst getBBox]
  set free_area [expr {$free_area - ([$box dx] / $dbu + $halo) * ([$box dy] / $dbu + $halo)}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$block eq "pdu_slice"} {
  verdict utilization [expr {$utilization >= 50 && $utilization <= 62}] \
    [format "%.1f%% of %.0f um2 outside the macros (54%% at the start, 62%% at most once placed)" $utilization $free_area]
} else {
  verdict utilization [expr {$utilization <= 50}] [format "%.1f%% of %.0f um2 outside the slices" $utilization $free_area]
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  verdict square [expr {abs($width - $height) <= 2.0}] [format "die %.2f x %.2f um" $width $height]
}

# keep-outs: no cell within a macro's halo
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set reach [expr {round($halo * $dbu) - 1}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
        [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# macro placement and orientation
if {$block eq "pdu_slice"} {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set widest [lindex [lsort -integer -decreasing [lmap inst $macros {[$inst getMaster] getWidth}]] 0]
  set faults {}
  foreach inst $sorted {
    if {[$inst getOrient] ne "MY"} {
      lappend faults "[$inst getName] is [$inst getOrient]"
    }
    if {[[$inst getBBox] xMin] != [$core xMin]} {
      lappend faults "[$inst getName] is off the west edge of the core"
    }
  }
  if {[[[lindex $sorted 0] getMaster] getWidth] != $widest} {
    lappend faults "the widest macro is not at the outer end"
  }
  verdict macros [expr {[llength $faults] == 0 && [llength $macros] == 2}] \
    [expr {[llength $faults] ? [join $faults {, }] : "[llength $macros] SRAMs MY on the west edge, widest at the outer end"}]
} else {
  set faults {}
  set south {}
  set north {}
  foreach inst $macros {
    regexp {(\d+)$} [$inst getName] all index
    set wanted [expr {$index < 4 ? "R0" : "R180"}]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "[$inst getName] is [$inst getOrient]"
    }
    if {$index < 4} {
      lappend south [list $index [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    } else {
      lappend north [list $index [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
  }
  if {[lmap entry [lsort -integer -index 1 $south] {lindex $entry 0}] ne {0 1 2 3}} {
    lappend faults "south row is not u_slice0 to u_slice3 west to east"
  }
  if {[lmap entry [lsort -integer -index 1 $north] {lindex $entry 0}] ne {7 6 5 4}} {
    lappend faults "north row is not u_slice4 to u_slice7 east to west"
  }
  set channel [expr {([lindex [lsort -integer -index 2 $north] 0 2] - [lindex [lsort -integer -index 2 $south] 0 2]) / $dbu}]
  verdict macros [expr {[llength $faults] == 0 && [llength $macros] == 8}] \
    [expr {[llength $faults] ? [join $faults {, }] : "8 slices in a snake, south row R0, north row R180"}]
}

# pin sides
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc wanted_side {block name} {
  if {$block eq "pdu_slice"} {
    if {[regexp {^(la_in|carry_out)\[} $name]} { return east }
    if {[regexp {^(la_out|carry_in)\[} $name]} { return west }
    return north
  }
  if {[regexp {^l2_} $name]} { return south }
  if {[regexp {^fetch_} $name]} { return north }
  return west
}
set misplaced {}
set placed 0
foreach bterm [$design getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr placed
  set side [pin_side $bterm]
  if {$side ne [wanted_side $block [$bterm getName]]} {
    lappend misplaced "[$bterm getName] on $side"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "$placed signal pins on their edges"}]

if {$block eq "pdu_slice"} {
  set unpaired 0
  foreach {east west} {la_in la_out carry_out carry_in} {
    foreach bterm [$design getBTerms] {
      if {[regexp "^$east\\\[(\\d+)\\\]" [$bterm getName] all bit]} {
        set partner [$design findBTerm "$west\[$bit\]"]
        set y1 [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
        set y2 [[lindex [[lindex [$partner getBPins] 0] getBoxes] 0] yMin]
        if {$y1 != $y2} {
          incr unpaired
        }
      }
    }
  }
  verdict pin_pairs [expr {$unpaired == 0}] "$unpaired bits of la and carry whose two pins differ in height"
}

# routing layers against the limits of the specification
set limits [open signoff/$block.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d)"} $text all top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $text all top_supply_layer
set flow_top [lindex [split $signal_layers -] 1]
set pin_layers {}
foreach bterm [$design getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$bterm getNet] getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
set signal_pin_layers [dict keys [dict get $pin_layers SIGNAL]]
set supply_pin_layers [lsort -unique [concat [dict keys [dict get $pin_layers POWER]] [dict keys [dict get $pin_layers GROUND]]]]
set high_pins [lsearch -all -inline -not [lmap layer $signal_pin_layers {expr {[string range $layer 1 end] <= [string range $top_layer 1 end]}}] 1]
verdict routing_layers [expr {$flow_top eq $top_layer && [llength $high_pins] == 0 && $supply_pin_layers eq $top_supply_layer}] \
  "signals $signal_layers (limit $top_layer), signal pins on [lsort $signal_pin_layers], supply pins on $supply_pin_layers (limit $top_supply_layer)"

# scan chains: from each scan input, through buffers and inverters, to the next scan data pin, up to its scan output
proc scan_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
      if {[regexp {^scan_in} $pin]} {
        lappend links [list block $inst [string map {scan_in scan_out} $pin]]
      }
    } elseif {$pin eq "SI"} {
      lappend links [list flop $inst QN]
    } elseif {[string match scan_mux_* [$inst getName]] && $pin eq "B1"} {
      lappend links [list mux $inst Y]
    } elseif {[string match DFFASRHQN* [$master getName]] && $pin eq "D"} {
      lappend links [list flop $inst QN]
    } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
      lappend links [list latch $inst Q]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend links [list port [$bterm getName] {}]
    }
  }
  return $links
}
proc next_link {net depth} {
  set links [scan_links $net]
  if {[llength $links] || $depth == 0} {
    return [lindex $links 0]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set link [next_link [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$link ne ""} {
        return $link
      }
    }
  }
  return ""
}
set chain_lengths {}
set chain_faults {}
for {set k 0} {$k < 8} {incr k} {
  set net [[$design findBTerm "scan_in\[$k\]"] getNet]
  set flops 0
  set latches 0
  set blocks 0
  set end "open at net [$net getName]"
  while {$net ne "NULL"} {
    set link [next_link $net 16]
    if {$link eq ""} {
      set end "open at net [$net getName]"
      break
    }
    lassign $link kind inst output
    switch $kind {
      port { set end "ends at $inst"; break }
      flop { incr flops }
      mux {}
      latch { incr latches }
      block { incr blocks }
    }
    set net [[$inst findITerm $output] getNet]
  }
  lappend chain_lengths $flops
  if {$end ne "ends at scan_out\[$k\]"} {
    lappend chain_faults "chain $k $end"
  }
  puts "chain $k: $flops flops, $latches lockup latches, $blocks slices, $end"
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $longest > 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {, }] : "8 chains stitched from scan_in to scan_out"}]
if {$block eq "pdu_slice"} {
  verdict chain_balance [expr {$longest > 0 && $spread <= 5.0}] \
    [format "segments of %d to %d flops, %.1f%% apart (5%% at most)" $shortest $longest $spread]
} else {
  # a whole chain passes segment k of every slice, whose length the slice's own check reports
  set slice_report [file dirname $slice_views]/reports/check_floorplan.rpt
  set segments {}
  if {[file exists $slice_report]} {
    set stream [open $slice_report]
    foreach line [split [read $stream] \n] {
      if {[regexp {^chain (\d): (\d+) flops} $line all k count]} {
        dict set segments $k $count
      }
    }
    close $stream
  }
  if {[dict size $segments] == 8} {
    set whole [lmap k {0 1 2 3 4 5 6 7} {expr {[lindex $chain_lengths $k] + 8 * [dict get $segments $k]}}]
    set longest [tcl::mathfunc::max {*}$whole]
    set shortest [tcl::mathfunc::min {*}$whole]
    verdict chain_balance [expr {100.0 * ($longest - $shortest) / $longest <= 5.0}] \
      [format "whole chains of %d to %d flops, %.1f%% apart (5%% at most)" $shortest $longest \
        [expr {100.0 * ($longest - $shortest) / $longest}]]
  } else {
    verdict chain_balance 0 "no segment lengths in $slice_report"
  }
}

puts "[expr {$failures ? {FAIL} : {PASS}}]: $failures of the floorplan and scan checks failed"
if {$failures} {
  exit 1
}
