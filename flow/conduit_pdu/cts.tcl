source flow/conduit_pdu/setup.tcl

read_db $build_dir/4_place.odb
router_settings
read_sdc $flow_sdc
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers

# columns of the floorplan from the slices: column c holds u_slice<c> and u_slice<7-c>
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] all index
  set box [$inst getBBox]
  if {$index < 4} {
    set column_x($index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set south_top [expr {double([$box yMax]) / $dbu}]
  } else {
    set north_bottom [expr {double([$box yMin]) / $dbu}]
  }
  set slice_column([$inst getName]) [expr {$index < 4 ? $index : 7 - $index}]
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]

proc nearest_column {x} {
  global column_x
  set column 0
  for {set c 1} {$c < 4} {incr c} {
    if {abs($x - $column_x($c)) < abs($x - $column_x($column))} {
      set column $c
    }
  }
  return $column
}

# leaf nets of the scan_en tree that the chains built, by the place of their buffer
set enable_leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_buffer_0_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend enable_leaves [list $x $y [[$inst findITerm Y] getNet]]
  }
}

proc nearest_enable_leaf {x y} {
  global enable_leaves
  set best NULL
  set best_distance 0
  foreach leaf $enable_leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A clock gate whose registers spread over several columns is cloned, one gate for each column, so that every
# gated tree stays inside one column and hangs on that column's tap. A single gate drove up to 513 registers
# across the die, and its tree then came out 80 ps later than its neighbours, which hold repair paid for in
# buffers.
set block [ord::get_db_block]
foreach gate [get_cells -filter "is_clock_gate"] {
  set inst [$block findInst [get_full_name $gate]]
  set gated [[$inst findITerm GCLK] getNet]
  array unset column_sinks
  foreach sink [$gated getITerms] {
    if {[$sink getInst] eq $inst} {
      continue
    }
    lassign [[$sink getInst] getLocation] x y
    lappend column_sinks([nearest_column [expr {$x / double($dbu)}]]) $sink
  }
  if {[array size column_sinks] < 2} {
    continue
  }
  lassign [$inst getLocation] x y
  set home [nearest_column [expr {$x / double($dbu)}]]
  if {![info exists column_sinks($home)]} {
    set home [lindex [array names column_sinks] 0]
  }
  foreach column [array names column_sinks] {
    if {$column == $home} {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_column$column"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$inst getName]_column${column}_gclk"]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $column_sinks($column) {
      lassign [[$sink getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $sink disconnect
      $sink connect $net
    }
    set count [llength $column_sinks($column)]
    $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $clone setPlacementStatus PLACED

    # the test enable comes from the scan_en leaf nearest the clone, not from the gate's own leaf across the die
    set leaf [nearest_enable_leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$leaf ne "NULL" && [string match scan_en* [[[$inst findITerm SE] getNet] getName]]} {
      [$clone findITerm SE] disconnect
      [$clone findITerm SE] connect $leaf
    }
  }
}
detailed_placement

# the clones lengthen the test-enable nets, which case analysis would leave unbuffered
estimate_parasitics -placement
repair_design_in_every_mode $test_ports {*}$design_repair_options -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Every register load of the core clock joins the tap of its column, the west end column 0. The two slices of a
# column hang on a slice tap beside it, outside the tree builder's nets: with the slices among its sinks it clocked
# the west column's slices 85 ps after the others and the top's registers later to wait for them.
set clock_net [get_nets -of_objects [get_ports clk]]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[info exists slice_column([$inst getName])]} {
    lappend slice_loads($slice_column([$inst getName])) [get_full_name $pin]
    continue
  }
  lassign [$inst getLocation] x y
  lappend column_loads([nearest_column [expr {$x / double($dbu)}]]) [get_full_name $pin]
}

# the trunk runs along the middle channel as a balanced tree: a root beside the clock pin, one
# buffer at the centre, one for each half and a tap at each column. The tree builder then grows
# the tap nets, and balances them against the insertion delay that the slice views give.
proc trunk_buffer {name loads x y} {
  global clock_trunk_buffer
  set buffer [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]
}
set tap_nets {}
for {set c 0} {$c < 4} {incr c} {
  set tap($c) [trunk_buffer clock_tap$c $column_loads($c) $column_x($c) $trunk_y]
  lappend tap_nets [get_full_name [get_nets -of_objects [get_pins $tap($c)/Y]]]
  set slice_tap($c) [trunk_buffer clock_slice_tap$c $slice_loads($c) $column_x($c) $trunk_y]
}
set west_x [expr {($column_x(0) + $column_x(1)) / 2}]
set east_x [expr {($column_x(2) + $column_x(3)) / 2}]
set west [trunk_buffer clock_trunk_west [list $tap(0)/A $tap(1)/A $slice_tap(0)/A $slice_tap(1)/A] $west_x $trunk_y]
set east [trunk_buffer clock_trunk_east [list $tap(2)/A $tap(3)/A $slice_tap(2)/A $slice_tap(3)/A] $east_x $trunk_y]
set centre [trunk_buffer clock_trunk_centre [list $west/A $east/A] [expr {($west_x + $east_x) / 2}] $trunk_y]
set root [trunk_buffer clock_trunk_root [list $centre/A] [expr {$core_margin + 2.0}] $trunk_y]
set trunk [get_cells [list $root $centre $west $east $tap(0) $tap(1) $tap(2) $tap(3) \
  $slice_tap(0) $slice_tap(1) $slice_tap(2) $slice_tap(3)]]
detailed_placement
set_dont_touch $trunk

# trees below the clock gates first, then below the taps and of the APB and TAP clocks: the
# tree builder then counts the time behind each gate when it balances the tap trees.
# The tree builder swaps its buffers for their SLVT twins where it is allowed to, 571 of 762 in release 1.5, so the
# SLVT cells are barred while it runs.
set_dont_use {*_ASAP7_75t_SL}
set gated_nets {}
foreach gate [get_cells -filter "is_clock_gate"] {
  foreach output [get_pins -of_objects $gate -filter "direction == output"] {
    lappend gated_nets [get_full_name [get_nets -of_objects $output]]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers {*}$clock_tree_options
set clock_nets $tap_nets
foreach clock {apb_pclk jtag_tck} {
  lappend clock_nets [get_full_name [get_nets -of_objects [get_ports $clock]]]
}
clock_tree_synthesis -clk_nets $clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}$clock_tree_options
unset_dont_use {*_ASAP7_75t_SL}
set_cell_limits

# port budgets count from the clock arrival, so the constraints are read again behind the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each slice's registers are clocked at the mean arrival of the top's registers: its clock pin at that arrival less
# the slice's insertion delay, midway between the view's early and late figure, at the slow corner. The slice tap
# gets clock buffers in series until its pins come within half a buffer of that.
proc clock_insertion {view} {
  set in [open $view]
  set text [read $in]
  close $in
  set figures {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\(\w+\)\s*.\s*values\("([^"]+)"} $text -> values]} {
      error "clock_insertion: no ${kind}_clock_tree_path in $view"
    }
    # the fourth entry is taken at a 20 ps edge, as the tree gives its pins
    lappend figures [lindex [split $values ,] 3]
  }
  return [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
}

proc midway_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
      error "midway_arrival: no arrival of clk at $pin"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

set slice_target [expr {[mean_clock_arrival clk slow] - [clock_insertion $slice_views/pdu_slice_slow.lib]}]
for {set c 0} {$c < 4} {incr c} {
  set arrival [midway_arrival $slice_loads($c) slow]
  set step 0.0
  for {set k 0} {$k < 8 && $slice_target - $arrival > $step / 2} {incr k} {
    set delay [insert_buffer -buffer_cell $clock_slice_buffer -load_pins [get_pins $slice_loads($c)] \
      -location [list $column_x($c) $trunk_y] -buffer_name clock_slice_delay_${c}_$k -net_name clock_slice_delay_net_${c}_$k]
    set_dont_touch $delay
    estimate_parasitics -placement
    set later [midway_arrival $slice_loads($c) slow]
    set step [expr {$later - $arrival}]
    set arrival $later
  }
  puts [format "column %d: slices clocked at %.1f ps at the slow corner with %d delay buffers, target %.1f ps" \
    $c $arrival $k $slice_target]
}
detailed_placement
estimate_parasitics -placement

# The port skew limit bounds how far each port register of the core clock (L2, fetch, and the ends of the scan
# chains) is clocked from the mean arrival. The tree builder clocked some fetch-response registers 51 ps before the
# mean at SS on the routed layout, against the 47.2 ps limit, so every leaf that drives port registers clocked more
# than the margin below early gets a clock buffer in front of those registers, and the step repeats once on the new
# estimate.
set port_pins {}
foreach path [find_timing_paths -from [get_ports {l2_* fetch_* scan_in* scan_out*} -filter "direction == input"] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    lappend port_pins [get_full_name $clock_pin]
  }
}
# every register that reaches an output, the readies' reset synchronizer too, and not only the latest of each
foreach path [find_timing_paths -to [get_ports {l2_* fetch_* scan_in* scan_out*} -filter "direction == output"] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    lappend port_pins [get_full_name $clock_pin]
  }
}
set port_pins [lsort -unique [lsearch -all -inline -not -glob $port_pins u_slice*]]

# The tree builder chains leaf buffers toward the L2 port registers at the south edge and grows deep trees behind the
# spill output gates, which put those registers up to 64 ps after the mean at SS, over the 47.2 ps limit. A port
# register later than the margin, its clock gate where a gate is on its path, moves one level up the tree: onto the
# net in front of the tree buffer that drives it. A buffer left with no load goes.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return NULL
}

proc lift_target {name} {
  global block
  set pin [$block findITerm $name]
  set driver [clock_driver $pin]
  while {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set driver [clock_driver [[$driver getInst] findITerm A]]
  }
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $pin
}

set port_late [expr {[mean_clock_arrival clk slow] + $port_late_margin}]
for {set pass 0} {$pass < 2} {incr pass} {
  set targets [dict create]
  foreach name $port_pins {
    if {[midway_arrival [list $name] slow] > $port_late} {
      set target [lift_target $name]
      dict set targets [$target getName] $target
    }
  }
  set lifted 0
  dict for {label target} $targets {
    set driver [clock_driver $target]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    $target disconnect
    $target connect $upper
    incr lifted
    if {[llength [lsearch -all -inline -not [lmap load [[$driver getNet] getITerms] {$load isInputSignal}] 0]] == 0} {
      set empty [$driver getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $empty
    }
  }
  puts [format "port registers: %d clock pins or gates after %.1f ps at the slow corner, %d moved one level up" \
    [dict size $targets] $port_late $lifted]
  detailed_placement
  estimate_parasitics -placement
}

set port_target [expr {[mean_clock_arrival clk slow] - $port_skew_margin}]
for {set pass 0} {$pass < 2} {incr pass} {
  set early [dict create]
  foreach name $port_pins {
    set arrival [midway_arrival [list $name] slow]
    if {$arrival < $port_target} {
      dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
  }
  set count 0
  dict for {net names} $early {
    set sum_x 0
    set sum_y 0
    foreach name $names {
      lassign [[$block findITerm $name] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $names] / double($dbu)}]
    set y [expr {$sum_y / [llength $names] / double($dbu)}]
    set delay [insert_buffer -buffer_cell $clock_port_buffer -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name clock_port_delay_${pass}_$count -net_name clock_port_delay_net_${pass}_$count]
    set_dont_touch $delay
    incr count
  }
  puts [format "port registers: %d of %d clocked before %.1f ps at the slow corner, %d leaves delayed" \
    [tcl::mathop::+ 0 {*}[lmap {net names} $early {llength $names}]] [llength $port_pins] $port_target $count]
  detailed_placement
  estimate_parasitics -placement
}

align_port_budgets
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage $build_dir 5_cts
write_stage $build_dir 5_cts
