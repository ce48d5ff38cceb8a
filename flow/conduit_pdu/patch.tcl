source flow/conduit_pdu/setup.tcl

# Functional patch on the routed and signed-off layout: the changed registers' cones from the new synthesis go in
# by register name, dead logic comes out, and only the nets whose pins changed are routed again.
read_db $build_dir/8_eco.odb
router_settings
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_cell_limits
set design [ord::get_db_block]
set db [ord::get_db]
set dbu [$design getDbUnitsPerMicron]
set patch_dir $build_dir/patch
file mkdir $build_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# start state, for the figures
set start_cells [dict create]
foreach inst [$design getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

remove_fillers
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# edits
set added {}
set flops {}
set touched [dict create]
set freed [dict create]

proc net_named {name} {
  global design
  set net [$design findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $design $name]
  }
  return $net
}

proc attach {inst pin net} {
  global touched freed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set freed [$old getName] $old
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc eco_cell {name master pins} {
  global design db added
  set inst [odb::dbInst_create $design [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "patch: cell $name ($master) not created"
  }
  foreach {pin net} $pins {
    attach $inst $pin [net_named $net]
  }
  lappend added $inst
}

# New registers get the scan twin of the synthesized flop. Clock, scan input and scan enable come once placed.
proc eco_flop {name clock data q} {
  global design db added flops
  set inst [odb::dbInst_create $design [$db findMaster SDFHx1_ASAP7_75t_L] $name]
  attach $inst D [net_named $data]
  attach $inst QN [net_named $q]
  lappend added $inst
  lappend flops [list $inst $clock]
}

proc eco_connect {name pin net} {
  global design
  set inst [$design findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the layout"
  }
  attach $inst $pin [net_named $net]
}

source $patch_dir/edits.tcl

# Logic that drives nothing any more goes, back through its cone. Registers, macros, ports and the clock tree stay.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG)} [$master getName]]}
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue [dict keys $freed]
while {[llength $queue]} {
  set net [$design findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      continue
    }
    foreach input [$inst getITerms] {
      set source [$input getNet]
      if {$source ne "NULL" && ![$source isSpecial] && ![$input isOutputSignal]} {
        lappend queue [$source getName]
        dict set touched [$source getName] $source
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $removed] cells removed"

# New cells start at the centre of what they connect to. Three passes let a chain of new cells settle between
# its ends. Clock and scan-enable nets are left out of the centre.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [inst_center $neighbour] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "patch: [$inst getName] connects to nothing placed"
  }
}

# clock root of a net, through buffers and inverters of the tree; a gated net has none
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

# The new flop, if any, that is a new flop's first synchronizer stage: of the same clock, and feeding nothing but
# this flop's data, through new gates alone.
proc data_source {inst} {
  global added flops
  set new_flops {}
  set clocks [dict create]
  foreach entry $flops {
    lappend new_flops [lindex $entry 0]
    dict set clocks [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[lsearch -exact $new_flops $driver] >= 0} {
          if {[dict get $clocks [$driver getName]] ne [dict get $clocks [$inst getName]]} {
            return ""
          }
          set readers 0
          foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal] && [[$load getMTerm] getName] ne "SI"} {
              incr readers
            }
          }
          return [expr {$readers == 1 ? $driver : ""}]
        }
        if {[lsearch -exact $added $driver] >= 0} {
          foreach input [$driver getITerms] {
            if {![$input isOutputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# A new flop fed by another new flop is a synchronizer's second stage: the first stage and the gate between them
# stand beside it, so that the pair is one short path.
foreach entry $flops {
  set inst [lindex $entry 0]
  set source [data_source $inst]
  if {$source ne ""} {
    lassign [$inst getLocation] x y
    $source setLocation $x $y
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] && [lsearch -exact $added $gate] >= 0 && $gate ne $source} {
        $gate setLocation $x $y
      }
    }
  }
}

# Each new flop hangs on the leaf clock net of the nearest scan flop of its clock that no gate drives, takes its scan
# enable, and goes into its chain just ahead of it. A new flop fed by another new flop follows it directly, so a
# synchronizer's two stages stay together and no chain ends on a first stage. First stages are stitched first.
set ordered {}
set second {}
foreach entry $flops {
  if {[data_source [lindex $entry 0]] eq ""} {
    lappend ordered $entry
  } else {
    lappend second $entry
  }
}
set flops [concat $ordered $second]
set chained [dict create]
foreach entry $flops {
  lassign $entry inst clock
  set data_driver [data_source $inst]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate [$design getInsts] {
    if {![string match SDFH* [[$candidate getMaster] getName]] || [lsearch -exact $added $candidate] >= 0} {
      continue
    }
    set clock_net [[$candidate findITerm CLK] getNet]
    if {[clock_root $clock_net] ne $clock} {
      continue
    }
    lassign [inst_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no scan flop on an ungated $clock net near [$inst getName]"
  }
  dict set chained [$inst getName] [list $best $data_driver]
}

proc scan_successor {inst} {
  # the chain element that follows a flop: its scan output net, through buffers, to a scan input
  set net [[$inst findITerm QN] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

set stitched 0
foreach entry $flops {
  lassign $entry inst clock
  lassign [dict get $chained [$inst getName]] neighbour data_driver
  attach $inst CLK [[$neighbour findITerm CLK] getNet]
  attach $inst SE [[$neighbour findITerm SE] getNet]
  if {$data_driver ne ""} {
    # after the new flop that feeds it: take the scan input that follows that flop
    set follower [scan_successor $data_driver]
    if {$follower eq ""} {
      error "patch: no chain element after [$data_driver getName]"
    }
  } else {
    set follower [$neighbour findITerm SI]
  }
  set before [$follower getNet]
  attach $inst SI $before
  set follower_inst [$follower getInst]
  attach $follower_inst [[$follower getMTerm] getName] [[$inst findITerm QN] getNet]
  incr stitched
}
puts "patch: [llength $flops] flops clocked and stitched"

# new cells legalized with every other cell held
proc legalize {} {
  global design
  detailed_placement
  foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
}
legalize

# the patch's nets route again, everything else keeps its wires
proc reroute {nets} {
  global design
  upvar $nets touched
  foreach inst [$design getInsts] {
    if {[string match eco_* [$inst getName]] || [lsearch -exact $::added $inst] >= 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
reroute touched
puts "patch: [dict size $touched] nets route again"

# The base's congestion markers come out first, so that what is left after the route is the patch's own.
set category [$design findMarkerCategory "Global route"]
set base_markers 0
if {$category ne "NULL"} {
  set base_markers [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
}
file delete -force $build_dir/reports/9_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/9_congestion.rpt

# Repair on the global route, with every cell of the base held: only the patch's cells are sized, and buffers go
# only where the patch's timing or slew needs them.
estimate_parasitics -global_routing
set held {}
foreach inst [$design getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
set held_nets {}
foreach net [$design getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_nets $held_nets]
set before [dict create]
foreach inst [$design getInsts] {
  dict set before [$inst getName] 1
}
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design_in_every_mode $test_ports {*}$design_repair_options -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup_margin 0 -hold_margin $eco_hold_margin
unset_dont_touch [get_cells $held]
unset_dont_touch [get_nets $held_nets]
set repaired 0
foreach inst [$design getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    incr repaired
  }
}
puts "patch: repair adds $repaired cells"
foreach inst $added {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
legalize
reroute touched
file delete -force $build_dir/reports/9_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/9_congestion.rpt
set category [$design findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set shortfall [global_route_shortfall $build_dir/reports/9_congestion.rpt $route_adjustment]
puts "patch: the base had $base_markers gcells over the reserve; the patch's route adds $overflow, $shortfall over their tracks"
if {$shortfall > 0} {
  error "patch: global route has $shortfall gcells over their tracks"
}

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/reports/9_patch_drc.rpt
check_antennas

# figures against the start, fill apart
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0]
set end_cells [dict create]
foreach inst [$design getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  dict set end_cells $name [list $master $x $y]
  set fill [string match FILLER_* $name]
  if {![dict exists $start_cells $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    continue
  }
  lassign [dict get $start_cells $name] master0 x0 y0
  if {$fill} {
    if {$master ne $master0 || $x != $x0 || $y != $y0} {
      dict incr counts fill_added
      dict incr counts fill_removed
    }
    continue
  }
  if {$master ne $master0} {
    dict incr counts resized
  }
  if {$x != $x0 || $y != $y0} {
    dict incr counts moved
  }
}
dict for {name info} $start_cells {
  if {![dict exists $end_cells $name]} {
    dict incr counts [expr {[string match FILLER_* $name] ? "fill_removed" : "removed"}]
  }
}
set figures [open $build_dir/reports/9_patch_figures.rpt w]
dict for {key value} $counts {
  puts $figures "cells [string map {_ " "} $key] $value"
}
puts $figures "logic cells removed [llength $removed]"
puts $figures "flops added [llength $flops]"
puts $figures "cells added by repair $repaired"
puts $figures "nets routed again [dict size $touched]"
puts $figures "gcells over the reserve in the base $base_markers"
puts $figures "gcells over the reserve added by the patch $overflow"
puts $figures "gcells over their tracks $shortfall"
foreach name [lsort $removed] {
  puts $figures "removed $name"
}
close $figures

check_power_grid -net VDD
check_power_grid -net VSS
write_stage $build_dir 9_patch
write_verilog $build_dir/9_patch.v
write_sdc $build_dir/9_patch.sdc
extract_wires $build_dir/9_patch.spef
report_stage $build_dir 9_patch
