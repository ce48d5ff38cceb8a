source flow/conduit_pdu/setup.tcl

# Metal-only patch on the routed and signed-off layout: the edits of scripts/eco_patch.py and eco/timing_edits.tcl
# rewire spare cells and the cells that the change frees. No cell is added, removed, moved or resized, fill
# included, and only the nets whose pins change are routed again.
read_db $build_dir/8_eco.odb
router_settings
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_parasitics
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set patch_dir $build_dir/patch
file mkdir $build_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# a new gate takes the nearest free spare of its function within this distance of its connections
set spare_reach 60.0

set start_cells [dict create]
foreach inst [$design getInsts] {
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
global_route -start_incremental

# spares by function, and the tie nets of their clusters
proc function_of {master} {
  if {![regexp {^([A-Z]+[0-9]*?)(x[0-9]+|xp[0-9]+)} $master -> kind]} {
    error "patch: no function for $master"
  }
  return $kind
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free_spares [dict create]
set tie_nets {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    lappend tie_nets [list [[$inst findITerm L] getNet] {*}[inst_center $inst]]
  } else {
    dict lappend free_spares [function_of $master] $inst
  }
}
puts "patch: [llength $tie_nets] spare clusters"

proc nearest_tie {x y} {
  global tie_nets
  set best ""
  set best_distance 0
  foreach entry $tie_nets {
    lassign $entry net tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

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

# The spares and their tie nets are held from the flow's repairs; a patch may rewire them.
proc attach {inst pin net} {
  global touched freed
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set freed [$old getName] $old
    dict set touched [$old getName] $old
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc tie_low {inst pin} {
  lassign [inst_center $inst] x y
  attach $inst $pin [nearest_tie $x $y]
}

proc find_inst {name} {
  global design
  set inst [$design findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the layout"
  }
  return $inst
}

# the centre of what a new gate connects to: the other pins of its nets that exist already
proc connection_center {pins} {
  global design
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin name} $pins {
    set net [$design findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [inst_center [$iterm getInst]] x y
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
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set mapping {}
set deferred {}

proc take_spare {name master pins} {
  set center [connection_center $pins]
  if {$center eq ""} {
    return 0
  }
  take_spare_near {*}$center $name $master $pins
  return 1
}

proc take_spare_near {x y name master pins} {
  global free_spares spare_reach dbu mapping
  set kind [function_of $master]
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}] {
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set reach [expr {$best_distance / double($dbu)}]
  if {$best eq "" || $reach > $spare_reach} {
    error "patch: no spare $kind within $spare_reach um of $name ([format %.1f [expr {$x / double($dbu)}]],\
      [format %.1f [expr {$y / double($dbu)}]])"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  foreach {pin net} $pins {
    attach $best $pin [net_named $net]
  }
  lappend mapping [list [$best getName] $name $master [format %.1f $reach]]
}

# A gate whose inputs are all new nets waits until the gates that drive them have their spares.
proc eco_cell {name master pins} {
  global deferred
  if {![take_spare $name $master $pins]} {
    lappend deferred [list $name $master $pins]
  }
}

proc eco_flop {name clock data q} {
  error "patch: $name: a new register is not handled by a metal-only patch"
}

proc eco_connect {name pin net} {
  attach [find_inst $name] $pin [net_named $net]
}

proc eco_tie {name pin level} {
  if {$level ne "0"} {
    error "patch: $name/$pin: only a tie to 0 is handled"
  }
  tie_low [find_inst $name] $pin
}

# a register that the change removes keeps its clock and chain place, with its data input tied low
proc eco_free_register {name} {
  tie_low [find_inst $name] D
}

# timing edits: a spare buffer in front of a pin, or a buffer taken out of its path
set buffered 0
proc eco_buffer_pin {name pin} {
  global buffered
  set inst [find_inst $name]
  set net [[$inst findITerm $pin] getNet]
  set output eco_timing_net_$buffered
  incr buffered
  lassign [inst_center $inst] x y
  take_spare_near $x $y "buffer ahead of $name/$pin" BUFx2_ASAP7_75t_L [list A [$net getName] Y $output]
  attach $inst $pin [net_named $output]
}

proc eco_bypass_buffer {name} {
  set inst [find_inst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      attach [$iterm getInst] [[$iterm getMTerm] getName] $input
    }
  }
}

source $patch_dir/edits.tcl
while {[llength $deferred]} {
  set waiting $deferred
  set deferred {}
  foreach entry $waiting {
    eco_cell {*}$entry
  }
  if {[llength $deferred] == [llength $waiting]} {
    error "patch: gates connected to nothing placed: [lmap entry $deferred {lindex $entry 0}]"
  }
}
source eco/timing_edits.tcl

# Logic that drives nothing any more is freed back through its cone: its inputs are tied low, its output is left
# open, and it counts as a spare from then on. Registers, macros, ports, spares and the clock tree stay as they are.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG|TIE)} [$master getName]]}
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

set released {}
set queue [dict keys $freed]
while {[llength $queue]} {
  set net [$design findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads $net] > 0 || [$net isSpecial] || [string match spare_c*_low [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst] || [string match spare_c* [$inst getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      set source [$input getNet]
      if {$source eq "NULL" || [$source isSpecial] || [$input isOutputSignal]} {
        continue
      }
      lappend queue [$source getName]
      tie_low $inst [[$input getMTerm] getName]
    }
    $iterm disconnect
    lappend released [list [$inst getName] [[$inst getMaster] getName]]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $released] cells freed"

# the patch's nets route again, everything else keeps its wires
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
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
set category [$design findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set shortfall [global_route_shortfall $build_dir/reports/9_congestion.rpt $route_adjustment]
puts "patch: the base had $base_markers gcells over the reserve; the patch's route adds $overflow, $shortfall over their tracks"
if {$shortfall > 0} {
  error "patch: global route has $shortfall gcells over their tracks"
}

global_connect
detailed_route -output_drc $build_dir/reports/9_patch_drc.rpt
set violations [route_violations $build_dir/reports/9_patch_drc.rpt]
check_antennas

# figures against the start: every cell, fill included, keeps its master and place
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$design getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] master0 x0 y0 orient0
  if {[[$inst getMaster] getName] ne $master0} {
    dict incr counts resized
  }
  if {$x != $x0 || $y != $y0 || [$inst getOrient] ne $orient0} {
    dict incr counts moved
  }
}
dict for {name info} $start_cells {
  if {[$design findInst $name] eq "NULL"} {
    dict incr counts removed
  }
}

set figures [open $build_dir/reports/9_patch_figures.rpt w]
dict for {key value} $counts {
  puts $figures "cells $key $value"
}
puts $figures "spares used [llength $mapping]"
puts $figures "cells freed [llength $released]"
puts $figures "nets routed again [dict size $touched]"
puts $figures "gcells over the reserve in the base $base_markers"
puts $figures "gcells over the reserve after the patch $overflow"
puts $figures "gcells over their tracks $shortfall"
puts $figures "detailed route violations $violations"
close $figures

# the spare report: each spare used with the gate that it implements, the freed cells, and the spares left
set report [open $build_dir/reports/9_spare_cells.rpt w]
puts $report "# spare cells of the patched layout (flow/conduit_pdu/patch.tcl)"
foreach entry $mapping {
  lassign $entry spare gate master reach
  puts $report "used $spare $gate $master $reach"
}
foreach entry $released {
  puts $report "freed [join $entry { }]"
}
dict for {kind insts} $free_spares {
  foreach inst $insts {
    puts $report "left [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report

if {[dict get $counts added] || [dict get $counts removed] || [dict get $counts resized] || [dict get $counts moved]} {
  error "patch: the base layers changed: $counts"
}
if {$violations > 0} {
  error "patch: $violations detailed-route violations"
}

check_power_grid -net VDD
check_power_grid -net VSS
write_stage $build_dir 9_patch
write_verilog $build_dir/9_patch.v
write_sdc $build_dir/9_patch.sdc
extract_wires $build_dir/9_patch.spef
report_stage $build_dir 9_patch
