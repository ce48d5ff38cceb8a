source flow/pdu_slice/setup.tcl

read_db $build_dir/4_place.odb
router_settings
read_sdc $flow_sdc
set_parasitics
set_cell_limits
set_routing_layers -signal $signal_layers -clock $clock_layers

# the tree builder would put the SRAMs on a tree of their own, clocked well before the
# registers that they talk to. Their clock pins come off the clock while the tree is built
# and go onto the register tree beside them afterwards. An SRAM behind a clock gate stays on
# it: the gate is a sink of the register tree, as the stage gates are.
proc driven_by_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {[driven_by_clock_gate [$iterm getNet]]} {
      puts "[get_full_name $pin] stays behind its clock gate"
      continue
    }
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# Each SRAM clock pin takes a leaf buffer of its own, beside the leaf buffer of its own clock (behind
# buffers only) that stands nearest: the pin's 25 fF on a register leaf slowed that leaf's edges.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
foreach entry $sram_clock_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set tree_nets [list $root_net]
  set best_buffer NULL
  set best_distance inf
  for {set i 0} {$i < [llength $tree_nets]} {incr i} {
    set net [lindex $tree_nets $i]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || ![get_property [get_lib_cells -of_objects [get_cells [$cell getName]]] is_buffer]} {
        continue
      }
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_nets [$output getNet]
          lassign [$cell getLocation] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance < $best_distance && [clocks_registers [$output getNet]]} {
            set best_distance $distance
            set best_buffer $cell
            set best_input $net
          }
        }
      }
    }
  }
  set sram_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  $iterm connect $best_input
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaf [insert_buffer -buffer_cell [[$best_buffer getMaster] getName] -load_pins [get_pins $sram_pin] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name sram_clock_leaf]
  puts "$sram_pin has leaf [get_full_name $leaf] beside [$best_buffer getName], [expr {$best_distance / double($dbu)}] um away"
}
detailed_placement

# port budgets count from the clock arrival, so the constraints are read again behind the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# chains again by the leaves' clock arrival
if {$::env(SCAN) == 1} {
  source flow/common/scan_stitch.tcl
  scan_stitch::by_clock_arrival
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
