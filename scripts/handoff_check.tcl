set block $::env(HANDOFF_BLOCK)
set step $::env(HANDOFF_STEP)
set handoff $::env(HANDOFF_DIR)
set report_file $handoff/${block}_check.rpt
set corners {slow fast typical}
set modes {func shift capture mbist}

set failures 0
set lines {}
proc verdict {name passed detail} {
  global failures lines step
  set line "[expr {$passed ? {PASS} : {FAIL}}] $step $name: $detail"
  puts $line
  lappend lines $line
  if {!$passed} {
    incr failures
  }
}

proc note {text} {
  global lines step
  set line "NOTE $step $text"
  puts $line
  lappend lines $line
}

proc finish {} {
  global failures lines report_file
  set stream [open $report_file a]
  puts $stream [join $lines \n]
  close $stream
  if {$failures} {
    puts "handoff check: $failures failed"
    exit 1
  }
}

# a missing or empty view stops the check before anything is read
proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "handoff check: $path is missing or empty"
  }
  return $path
}

proc absent {list from} {
  set known [dict create]
  foreach item $from {
    dict set known $item 1
  }
  set out {}
  foreach item $list {
    if {![dict exists $known $item]} {
      lappend out $item
    }
  }
  return $out
}

# input pins and output ports on the net of a pin or port
proc loads {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return {}
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return {}
  }
  concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]
}

# Clock arrival of the rising edge at a register clock pin. A register clocked through an inverter sees that edge
# as a fall, so the earlier of the two transitions is the one.
proc insertion {pin side} {
  expr {min([get_property $pin arrival_${side}_rise], [get_property $pin arrival_${side}_fall])}
}

proc first {list} {
  if {[llength $list] > 8} {
    return "[lrange $list 0 7] and [expr {[llength $list] - 8}] more"
  }
  return $list
}

need $handoff/$block.gds
need $handoff/$block.lef
need $handoff/$block.v
foreach corner $corners {
  need $handoff/${block}_$corner.lib
  need $handoff/${block}_$corner.spef
}
foreach mode $modes {
  foreach corner $corners {
    need $handoff/${block}_${mode}_$corner.sdc
  }
}

# layout: the stream's top cell against the abstract
if {$step eq "layout"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/$block.lef
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    verdict abstract 0 "$block.lef holds no macro $block"
    finish
  }
  set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
          }
        }
      }
      lappend supplies "[$mterm getName] on [join [lsort $layers] ,]"
    }
  }
  verdict abstract [expr {[$master getType] eq "BLOCK" && [llength $supplies] == 2}] \
    [format "%s is a %s of %.3f x %.3f um, %d pins, supplies %s" $block [$master getType] $width $height \
      [llength [$master getMTerms]] [join $supplies {; }]]

  # KLayout reads the stream as a chip assembly would
  set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top", cell.name, box.left, box.bottom, box.right, box.top)
for cell in layout.each_cell():
    if cell.is_empty() or cell.bbox().empty():
        print("empty", cell.name)
  }
  set text [exec $::env(PYTHON_EXE) -c $reader $handoff/$block.gds]
  set tops {}
  set empty {}
  foreach line [split $text \n] {
    switch -- [lindex $line 0] {
      top {
        lappend tops [lrange $line 1 end]
      }
      empty {
        lappend empty [lindex $line 1]
      }
    }
  }
  set matched 0
  if {[llength $tops] == 1} {
    lassign [lindex $tops 0] name left bottom right top
    set matched [expr {$name eq $block && abs($left) < 0.001 && abs($bottom) < 0.001 &&
      abs($right - $width) < 0.001 && abs($top - $height) < 0.001}]
  }
  verdict stream $matched "top cells [join $tops {, }] against the abstract's 0 0 $width $height"

  # the kit's SRAM models come as abstracts without layout
  set unexpected [lsearch -all -inline -not -glob $empty fakeram*]
  verdict stream_cells [expr {![llength $unexpected]}] "cells without shapes: [first $empty]"
  if {[llength $empty] && ![llength $unexpected]} {
    note "the SRAM cells [join $empty {, }] hold no shapes in the stream, because the kit gives them as abstracts only"
  }
  finish
  exit 0
}

# timing: one corner and one mode to a session
lassign [split $step :] corner mode
if {$corner ni $corners || $mode ni $modes} {
  error "handoff check: step $step is neither layout nor CORNER:MODE"
}
set corner_process [dict create $corner [dict get {slow SS fast FF typical TT} $corner]]
source flow/common/libraries.tcl

# views below the block
if {$block eq "conduit_pdu"} {
  set slice $::env(HANDOFF_SLICE_DIR)
  set macro_lefs [list [need $slice/pdu_slice.lef]]
  set macro_libs [list [need $slice/pdu_slice_$corner.lib]]
} else {
  lassign [sram_views {fakeram_256x64 fakeram7_256x32}] macro_lefs macro_views
  set macro_libs [dict get $macro_views $corner]
}

read_cell_lefs [concat $macro_lefs [list $handoff/$block.lef]]
read_timing_libraries [dict create $corner [concat $macro_libs [list $handoff/${block}_$corner.lib]]]
read_verilog $handoff/$block.v
link_design $block
set design [ord::get_db_block]

# ports of the netlist against the abstract and the timing view
set ports {}
foreach port [get_ports *] {
  lappend ports "[get_full_name $port] [get_property $port direction]"
}
set ports [lsort $ports]
set abstract {}
foreach mterm [[[ord::get_db] findMaster $block] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract "[$mterm getName] [string tolower [$mterm getIoType]]"
  }
}
set abstract [lsort $abstract]
set missing [absent $ports $abstract]
set extra [absent $abstract $ports]
verdict abstract_pins [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $ports] ports, [llength $abstract] signal pins in $block.lef, absent: [first $missing], not in the netlist: [first $extra]"

set model {}
foreach pin [get_lib_pins -of_objects [get_lib_cells ${block}_$corner/$block]] {
  lappend model "[get_name $pin] [get_property $pin direction]"
}
set model [lsort $model]
set missing [absent $ports $model]
set extra [absent $model $ports]
verdict model_pins [expr {![llength $missing] && ![llength $extra]}] \
  "[llength $model] pins in ${block}_$corner.lib, absent: [first $missing], not in the netlist: [first $extra]"

# every instance with signal pins has a master and a timing model; fill, decap and tap cells have neither pins nor model
set unlinked {}
set physical 0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    incr physical
    continue
  }
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq "" || [get_property $cell liberty_cell] eq ""} {
    lappend unlinked "[$inst getName] ([$master getName])"
  }
}
verdict link [expr {![llength $unlinked]}] \
  "[llength [$design getInsts]] instances, $physical physical only, without a timing model: [first $unlinked]"

# extracted wires: every driver that has a load is annotated
read_spef -corner $corner $handoff/${block}_$corner.spef
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff check: report_parasitic_annotation printed no counts:\n$text"
}
set unloaded {}
set unannotated {}
foreach name [regexp -all -inline -line {^ \S+$} $text] {
  set name [string trim $name]
  if {[llength [loads $name]]} {
    lappend unannotated $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unannotated] + [llength $unloaded] != $count} {
  error "handoff check: $count unannotated drivers counted, [expr {[llength $unannotated] + [llength $unloaded]}] listed"
}
verdict parasitics [expr {![llength $unannotated] && $partial == 0}] \
  "${block}_$corner.spef: $count drivers unannotated, $partial in part, with loads: [first $unannotated]"
if {[llength $unloaded]} {
  note "drivers without loads, which have no wire to annotate: [first $unloaded]"
}

# constraints: an error, or a name that matches nothing, fails the mode
set empty_matches {}
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
  rename $finder sdc_$finder
  proc $finder {args} [string map [list FINDER $finder] {
    set found [sdc_FINDER {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_matches "FINDER $args"
    }
    return $found
  }]
}
set sdc_file $handoff/${block}_${mode}_$corner.sdc
set sdc_failed [catch {read_sdc $sdc_file} sdc_message]
foreach finder $finders {
  rename $finder {}
  rename sdc_$finder $finder
}
verdict constraints [expr {!$sdc_failed && ![llength $empty_matches]}] \
  "[file tail $sdc_file] [expr {$sdc_failed ? "stopped: $sdc_message" : "read"}], names matching nothing: [first $empty_matches]"
if {$sdc_failed} {
  finish
}

# A port delay against a reference register is timed from its early arrival by one timer and its late by another,
# so the hand-off gives every budget against the clock edge.
set stream [open $sdc_file]
set referenced [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin} [read $stream]]
close $stream
verdict budgets [expr {!$referenced}] "[file tail $sdc_file]: $referenced port delays against a reference register"

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay}
set gaps {}
set unused {}
set spares {}
set messages {}
set heading ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)$} $line -> heading] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\[(WARNING|INFO) ([A-Z]+-\d+)\]} $line -> level code]} {
    lappend messages $code
    continue
  }
  set name [string trim $line]
  if {[string match "unconstrained endpoint*" $heading] && [get_ports -quiet $name] ne "" && ![llength [loads $name]]} {
    lappend unused $name
  } elseif {[string match "unclocked*" $heading] && [regexp {^(.*/)?spare_c\d+_sdf_\d+/CLK$} $name]} {
    lappend spares $name
  } else {
    lappend gaps "[string trimright $heading .]: $name"
  }
}
verdict constrained [expr {![llength $gaps]}] \
  "unclocked registers, unconstrained endpoints and ports without a delay: [expr {[llength $gaps] ? [first $gaps] : {none}}]"
if {[llength $spares]} {
  note "[llength $spares] spare flops, whose clock is tied low, have no clock"
}
if {[llength $unused]} {
  note "input ports that drive nothing, so they end no timing path: [first $unused]"
}

if {[llength $messages]} {
  note "messages while timing: [lsort -unique $messages]"
}

# A lockup latch that borrows has zero slack at D by definition, and the path from its Q is timed on. The setup
# figure is the worst over flop, macro and port endpoints; latch checks are counted apart.
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1]
set setup {}
set latch_checks 0
set latch_worst {}
foreach path $paths {
  set slack [get_property $path slack]
  if {[$path is_latch_check]} {
    incr latch_checks
    if {$latch_worst eq "" || $slack < $latch_worst} {
      set latch_worst $slack
    }
  } elseif {$setup eq "" || $slack < $setup} {
    set setup $slack
    set setup_end [get_full_name [get_property $path endpoint]]
  }
}
if {$latch_checks >= 100 || $setup eq ""} {
  error "handoff check: $latch_checks latch checks among [llength $paths] paths, too many to find the worst other endpoint"
}
set hold [worst_slack -min]

# clock insertion at the registers behind each interface's ports, in one mode
if {$mode eq "func"} {
  if {$block eq "conduit_pdu"} {
    set interfaces {
      l2 {l2_*}
      fetch {fetch_*}
      apb {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
      tap {jtag_tms jtag_tdi jtag_tdo}
      scan {scan_in* scan_out*}
    }
  } else {
    set interfaces {
      inner {rst_n slice_index* fill_* bound_* unpack_* array_* rd_* bist_*}
      neighbour {la_* carry_*}
      scan {scan_in* scan_out*}
    }
  }
  foreach {interface patterns} $interfaces {
    foreach direction {input output} {
      set ports [get_ports -quiet $patterns -filter "direction == $direction"]
      if {![llength $ports]} {
        continue
      }
      if {$direction eq "input"} {
        set pins [get_fanout -from $ports -endpoints_only]
      } else {
        set pins [get_fanin -to $ports -startpoints_only]
      }
      set clocks [dict create]
      set others 0
      foreach pin $pins {
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set master [[$design findInst [get_full_name $inst]] getMaster]
        set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
        if {[$master getType] eq "BLOCK" || ![llength $clock_pins]} {
          incr others
          continue
        }
        foreach clock_pin $clock_pins {
          set name [get_property [lindex [get_property $clock_pin clocks] 0] name]
          # midway between early and late
          set time [expr {([insertion $clock_pin min] + [insertion $clock_pin max]) / 2}]
          dict set clocks $name [get_full_name $clock_pin] $time
        }
      }
      dict for {clock times} $clocks {
        set values [dict values $times]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "INSERTION %-8s %-9s %-7s %-9s %5d registers  %6.1f to %6.1f ps, mean %6.1f ps" $corner \
          $interface ${direction}s $clock [llength $values] [tcl::mathfunc::min {*}$values] \
          [tcl::mathfunc::max {*}$values] $mean]
        puts $line
        lappend lines $line
      }
      if {$others} {
        note "$interface ${direction}s: $others endpoints on macros or without a register clock, left out of the insertion"
      }
    }
  }
}
set line [format "SLACK %-8s %-8s setup %8.1f ps  hold %8.1f ps  latch checks %3d at %6.1f ps  worst setup at %s" \
  $corner $mode $setup $hold $latch_checks [expr {$latch_checks ? $latch_worst : 0}] $setup_end]
puts $line
lappend lines $line
finish
