# scan chains by placement, and again by clock arrival after the tree
namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
  variable chains 8
  variable latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  variable buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
  variable enable_fanout 24
  variable column_width [expr {10 * $dbu}]
  variable latches 0
  variable nets 0

  # clock root, inversion and the nearest net of the root's own sense, for each clock net
  variable clock_info
  array set clock_info {}

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc clock_of {net} {
    variable clock_info
    set key [$net getName]
    if {[info exists clock_info($key)]} {
      return $clock_info($key)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_info($key) [list [$bterm getName] 0 $net]
        return $clock_info($key)
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      error "scan: clock net $key has no driver"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_of [[$inst findITerm CLK] getNet]] root inverted upright
      set clock_info($key) [list $root $inverted [expr {$inverted ? $upright : $net}]]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lassign [clock_of [[$inst findITerm A] getNet]] root inverted upright
      set inverted [expr {!$inverted}]
      set clock_info($key) [list $root $inverted [expr {$inverted ? $upright : $net}]]
    } elseif {[string match BUF* $master]} {
      lassign [clock_of [[$inst findITerm A] getNet]] root inverted upright
      set clock_info($key) [list $root $inverted [expr {$inverted ? $upright : $net}]]
    } else {
      error "scan: clock net $key is driven by [$inst getName] ($master)"
    }
    return $clock_info($key)
  }

  proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc bterm_center {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc new_net {prefix} {
    variable block
    variable nets
    incr nets
    odb::dbNet_create $block ${prefix}_$nets
  }

  # the net that an element's scan output drives, made where the output is open
  proc output_net {element} {
    set iterm [dict get $element so]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net scan_out_net]
      $iterm connect $net
    }
    return $net
  }

  proc place_at {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }

  # lockup latch, open while the domain clock of the element before it is low
  proc lockup {element location} {
    variable block
    variable latch_master
    variable latches
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
    incr latches
    [$latch findITerm D] connect [output_net $element]
    [$latch findITerm CLK] connect [dict get $element latch_clock]
    set q [new_net scan_lockup_q]
    [$latch findITerm Q] connect $q
    place_at $latch $location
    return [dict create so [$latch findITerm Q] domain [dict get $element domain] latch 1]
  }

  # Join a scan input to the output of the element before it. A lockup latch sits before the input when the
  # domains differ, or when the caller asks for one.
  proc connect_scan {previous iterm domain {latch 0}} {
    set location [iterm_center $iterm]
    if {$latch || [dict get $previous domain] ne $domain} {
      set previous [lockup $previous $location]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [output_net $previous]
    return $previous
  }

  # scan elements of the block: scan flops, and flops behind a scan mux
  proc elements {} {
    variable block
    set found {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      if {[regexp {^SDF(H|L)x} $master -> edge]} {
        set si [$inst findITerm SI]
      } elseif {[string match DFFASRHQN* $master]} {
        set source [driver [[$inst findITerm D] getNet]]
        if {$source eq "NULL" || ![string match scan_mux_* [[$source getInst] getName]]} {
          continue
        }
        set edge H
        set si [[$source getInst] findITerm B1]
      } else {
        continue
      }
      lassign [clock_of [[$inst findITerm CLK] getNet]] root inverted upright
      set falling [expr {($edge eq "L") != $inverted}]
      lassign [center $inst] x y
      lappend found [dict create inst $inst name [$inst getName] si $si so [$inst findITerm QN] \
        domain $root falling $falling latch_clock $upright x $x y $y latch 0 \
        clock_net [[[$inst findITerm CLK] getNet] getName] clock_edge [expr {$edge eq "L" ? "fall" : "rise"}]]
    }
    return $found
  }

  # columns west to east, each run alternately up and down
  proc serpentine {list} {
    variable column_width
    set keyed {}
    foreach element $list {
      set column [expr {int([dict get $element x] / $column_width)}]
      set y [dict get $element y]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $element]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
  }

  # As serpentine, with the elements of one clock net together inside each column. Neighbours on the chain then
  # hang on one gated tree, and the shift path pays no hold buffers for the skew between two trees.
  proc serpentine_by_clock {list} {
    variable column_width
    set keyed {}
    foreach element $list {
      set column [expr {int([dict get $element x] / $column_width)}]
      set y [dict get $element y]
      lappend keyed [list $column [dict get $element clock_net] [expr {$column % 2 ? -$y : $y}] $element]
    }
    set sorted [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
    lmap entry $sorted {lindex $entry 3}
  }

  # Falling-edge elements go last in their domain, so that a lockup latch or the rising-edge element after them
  # takes their value half a cycle later.
  proc rising_first {list} {
    set rising {}
    set falling {}
    foreach element $list {
      if {[dict get $element falling]} {
        lappend falling $element
      } else {
        lappend rising $element
      }
    }
    concat $rising $falling
  }

  # count elements in pieces of sizes that differ by one at most
  proc cut {list count} {
    set pieces {}
    set total [llength $list]
    set start 0
    for {set k 0} {$k < $count} {incr k} {
      set end [expr {($k + 1) * $total / $count}]
      lappend pieces [lrange $list $start [expr {$end - 1}]]
      set start $end
    }
    return $pieces
  }

  # Strip of the block, ordered down from the pin edge on its west half and back up on its east half, so that
  # both ends of a segment lie near its ports.
  proc u_turn {list pin_y} {
    set keyed [lmap element $list {list [dict get $element x] $element}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    set out [lmap element [lrange $sorted 0 [expr {$half - 1}]] {list [expr {abs([dict get $element y] - $pin_y)}] $element}]
    set back [lmap element [lrange $sorted $half end] {list [expr {abs([dict get $element y] - $pin_y)}] $element}]
    concat [lmap entry [lsort -integer -index 0 $out] {lindex $entry 1}] \
      [lmap entry [lsort -integer -decreasing -index 0 $back] {lindex $entry 1}]
  }

  proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan: no port $name"
    }
    return [$bterm getNet]
  }

  # The RTL ties scan outputs low and scan inputs of the slices to constants. Drop a tie cell that loses its loads.
  proc free_net {net} {
    variable block
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }

  proc drop_unloaded_ties {} {
    variable block
    foreach inst [$block getInsts] {
      if {![string match TIE* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
        }
        break
      }
    }
  }

  # A chain segment from a port or a block pin through its elements. Returns the last element.
  proc stitch {start list} {
    foreach element $list {
      connect_scan $start [dict get $element si] [dict get $element domain]
      set start $element
    }
    return $start
  }

  # the end of a chain: a buffer drives the port, which the RTL tied low
  proc finish {last port index} {
    variable block
    variable buffer_master
    set net [port_net $port]
    free_net $net
    set location [bterm_center [$block findBTerm $port]]
    if {[dict get $last domain] ne "clk"} {
      set last [lockup $last $location]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect [output_net $last]
    [$buffer findITerm Y] connect $net
    place_at $buffer $location
  }

  # a chain never ends on a synchronizer's first stage: the latest other element goes last
  # A synchronizer's first stage must feed its second stage alone, so the chain takes the second stage right after
  # the first: each second stage leaves the list and rides on its first stage until the pieces are cut.
  proc pair_synchronizers {list} {
    # register names end in the cell's kind ($_DFF_P_), which the two stages need not share
    set seconds [dict create]
    foreach element $list {
      set name [dict get $element name]
      if {[string match *sync_second* $name]} {
        dict set seconds [lindex [split $name $] 0] $element
      }
    }
    set paired {}
    foreach element $list {
      set name [dict get $element name]
      if {[string match *sync_second* $name]} {
        continue
      }
      if {[string match *sync_first* $name]} {
        set second [string map {sync_first sync_second} [lindex [split $name $] 0]]
        if {![dict exists $seconds $second]} {
          error "scan: $name has no second stage on the chains"
        }
        dict set element follower [dict get $seconds $second]
      }
      lappend paired $element
    }
    return $paired
  }

  proc unpair {list} {
    set out {}
    foreach element $list {
      lappend out $element
      if {[dict exists $element follower]} {
        lappend out [dict get $element follower]
      }
    }
    return $out
  }

  # scan_en as a buffer tree, clustered by place
  proc cluster {sinks} {
    variable enable_fanout
    if {[llength $sinks] <= $enable_fanout} {
      return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [cluster [lrange $sorted 0 [expr {$half - 1}]]] [cluster [lrange $sorted $half end]]
  }

  # Loads of scan_en behind the buffers and inverter pairs that placement may have put in, which are removed
  proc enable_loads {net inverted removed} {
    upvar $removed gone
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master -> kind] && [$inst getName] ne "scan_en_inverter"} {
        set out NULL
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set out [$pin getNet]
          }
        }
        lappend gone $inst $out
        if {$out ne "NULL"} {
          set loads [concat $loads [enable_loads $out [expr {$kind eq "INV" ? !$inverted : $inverted}] gone]]
        }
      } elseif {$inverted} {
        error "scan: [$inst getName] takes scan_en inverted"
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }

  proc enable_tree {} {
    variable block
    variable buffer_master
    variable enable_fanout
    set root [port_net scan_en]
    set removed {}
    set loads [enable_loads $root 0 removed]
    foreach {inst net} $removed {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    set sinks {}
    foreach iterm $loads {
      if {[$iterm getNet] ne $root} {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $root
      }
      lappend sinks [list $iterm {*}[iterm_center $iterm]]
    }
    set level 0
    while {[llength $sinks] > $enable_fanout} {
      set next {}
      set index 0
      foreach group [cluster $sinks] {
        set x 0
        set y 0
        foreach sink $group {
          set x [expr {$x + [lindex $sink 1]}]
          set y [expr {$y + [lindex $sink 2]}]
        }
        set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        place_at $buffer $location
        lappend next [list [$buffer findITerm A] {*}$location]
        incr index
      }
      set sinks $next
      incr level
    }
    return $level
  }

  # the first stitch, after the first global placement
  proc by_location {} {
    variable block
    variable chains
    variable latches

    set all [elements]
    set lengths {}

    if {[$block findInst u_slice0] eq "NULL"} {
      # slice: eight strips west to east, one segment each
      set pin_y 0
      for {set k 0} {$k < $chains} {incr k} {
        set pin_y [expr {$pin_y + [lindex [bterm_center [$block findBTerm scan_in\[$k\]]] 1]}]
      }
      set pin_y [expr {$pin_y / $chains}]
      set keyed [lmap element $all {list [dict get $element x] $element}]
      set by_x [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
      set k 0
      foreach strip [cut $by_x $chains] {
        set segment [rising_first [u_turn $strip $pin_y]]
        set first [lindex $segment 0]
        [dict get $first si] connect [port_net scan_in\[$k\]]
        set last [stitch $first [lrange $segment 1 end]]
        finish [lockup $last [bterm_center [$block findBTerm scan_out\[$k\]]]] scan_out\[$k\] $k
        lappend lengths [llength $segment]
        incr k
      }
    } else {
      # Top: chain k runs from scan_in[k] through a share of the south half and of the APB and TAP domains, a lockup
      # latch, segment k of every slice in slice order, and a share of the north half to scan_out[k].
      set die [$block getDieArea]
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
      set south {}
      set north {}
      set apb {}
      set tap {}
      # a synchronizer's second stage joins the half of its first stage, behind which the chain takes it
      set first_stage_y [dict create]
      foreach element $all {
        set name [dict get $element name]
        if {[string match *sync_first* $name]} {
          dict set first_stage_y [string map {sync_first sync_second} [lindex [split $name $] 0]] [dict get $element y]
        }
      }
      foreach element $all {
        set y [dict get $element y]
        set base [lindex [split [dict get $element name] $] 0]
        if {[dict exists $first_stage_y $base]} {
          set y [dict get $first_stage_y $base]
        }
        switch -- [dict get $element domain] {
          clk {
            if {$y < $middle} {
              lappend south $element
            } else {
              lappend north $element
            }
          }
          apb_pclk {
            lappend apb $element
          }
          jtag_tck {
            lappend tap $element
          }
          default {
            error "scan: [dict get $element name] is clocked by [dict get $element domain]"
          }
        }
      }
      # The scan inputs are timed against the core clock, so every chain starts on a core-clock register. With the
      # APB registers first, scan_in[0] reached an APB register under the crossing bound, which counts the core
      # clock's whole insertion delay into the input's budget.
      set before [pair_synchronizers [concat [serpentine_by_clock $south] [serpentine $apb] \
        [rising_first [serpentine $tap]]]]
      set after [pair_synchronizers [serpentine_by_clock $north]]
      set before_pieces [lmap piece [cut $before $chains] {unpair $piece}]
      set after_pieces [lmap piece [cut $after $chains] {unpair $piece}]
      set slices {}
      for {set s 0} {$s < 8} {incr s} {
        lappend slices [$block findInst u_slice$s]
      }

      for {set k 0} {$k < $chains} {incr k} {
        set head [lindex $before_pieces $k]
        set first [lindex $head 0]
        if {[dict get $first domain] ne "clk"} {
          error "scan: chain $k would start on [dict get $first name], clocked by [dict get $first domain]"
        }
        [dict get $first si] connect [port_net scan_in\[$k\]]
        set last [stitch $first [lrange $head 1 end]]

        # every segment that feeds a slice ends in a lockup latch
        set latch_needed 1
        foreach slice $slices {
          set pin [$slice findITerm scan_in\[$k\]]
          connect_scan $last $pin clk $latch_needed
          set latch_needed 0
          set out [$slice findITerm scan_out\[$k\]]
          if {[$out getNet] ne "NULL"} {
            $out disconnect
          }
          set last [dict create so $out domain clk latch 0]
        }

        set tail [lindex $after_pieces $k]
        set last [stitch $last $tail]
        finish $last scan_out\[$k\] $k
        lappend lengths [list [llength $head] [llength $tail]]
      }
    }

    drop_unloaded_ties
    set levels [enable_tree]
    puts "scan: [llength $all] elements in $chains chains, segment lengths $lengths, $latches lockup latches, scan_en tree of $levels levels"
  }
  # the net from scan_in[k], through the port's buffers, to the first scan input of the chain
  proc chain_head {k scan_inputs} {
    set net [port_net scan_in\[$k\]]
    while 1 {
      set next NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[dict exists $scan_inputs [$iterm getId]]} {
          return $net
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq "NULL"} {
        error "scan: scan_in\[$k\] reaches no scan input"
      }
      set net $next
    }
  }

  # the lockup latch behind scan_out[k] and its buffers
  proc chain_tail {k} {
    set net [port_net scan_out\[$k\]]
    while 1 {
      set source [driver $net]
      if {$source eq "NULL"} {
        error "scan: scan_out\[$k\] has no driver"
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match DLL* $master]} {
        return $inst
      }
      if {![regexp {^(BUF|HB)} $master]} {
        error "scan: scan_out\[$k\] is driven by [$inst getName] ($master)"
      }
      set net [[$inst findITerm A] getNet]
    }
  }

  # A short path through the elements of one leaf from a point: the nearest element next, then sections reversed
  # for as long as a reversal shortens the path.
  proc leaf_path {members x y} {
    set start [list $x $y]
    set path {}
    while {[llength $members]} {
      set best 0
      set best_distance inf
      set index 0
      foreach element $members {
        set distance [expr {abs([dict get $element x] - $x) + abs([dict get $element y] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set element [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend path $element
      set x [dict get $element x]
      set y [dict get $element y]
    }

    # point 0 is the start and point i the element i - 1 of the path
    set points [linsert [lmap element $path {list [dict get $element x] [dict get $element y]}] 0 $start]
    set count [llength $path]
    set improved 1
    while {$improved} {
      set improved 0
      for {set i 1} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
          lassign [lindex $points [expr {$i - 1}]] ax ay
          lassign [lindex $points $i] bx by
          lassign [lindex $points $j] cx cy
          set old [expr {abs($ax - $bx) + abs($ay - $by)}]
          set new [expr {abs($ax - $cx) + abs($ay - $cy)}]
          if {$j < $count} {
            lassign [lindex $points [expr {$j + 1}]] dx dy
            set old [expr {$old + abs($cx - $dx) + abs($cy - $dy)}]
            set new [expr {$new + abs($bx - $dx) + abs($by - $dy)}]
          }
          if {$new < $old} {
            set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
            set section [lrange $path [expr {$i - 1}] [expr {$j - 1}]]
            set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse $section]]
            set improved 1
          }
        }
      }
    }
    return $path
  }

  # Chains again once the clock tree stands. Each chain takes whole leaves, from the latest clock arrival to the
  # earliest, so that a scan input follows a register on its own leaf or on a later one and the shift path needs
  # no hold buffer for the skew. The chains keep their ports, their end latches and their share of the flops.
  proc by_clock_arrival {} {
    variable block
    variable chains
    variable latches
    variable nets

    # new cells and nets are numbered on from those of the first stitch
    foreach inst [$block getInsts] {
      if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> index]} {
        set latches [expr {max($latches, $index + 1)}]
      }
    }
    foreach net [$block getNets] {
      if {[regexp {^scan_(out_net|lockup_q)_(\d+)$} [$net getName] -> kind index]} {
        set nets [expr {max($nets, $index + 1)}]
      }
    }
    set first_latch $latches

    # the earliest arrival of each register's active edge, which is at the fast corner, where hold binds
    set all {}
    set scan_inputs [dict create]
    foreach element [elements] {
      # the two stages of a synchronizer must stay together, which this order does not keep
      if {[string match *sync_* [dict get $element name]]} {
        error "scan: [dict get $element name] is a synchronizer stage, which the order by clock arrival cannot take"
      }
      set pin [sta::db_to_sta_pin [[dict get $element inst] findITerm CLK]]
      dict set element arrival [get_property $pin arrival_min_[dict get $element clock_edge]]
      dict set scan_inputs [[dict get $element si] getId] 1
      lappend all $element
    }

    # Leaves by their mean place in three columns, up the first, down the second and up the third, cut into
    # chains of equal length; a leaf at a cut is split along its column. Each chain then keeps to a stretch of
    # about a third of the width, and the jumps between its leaves stay short.
    set core [$block getCoreArea]
    set column_span [expr {([$core xMax] - [$core xMin]) / 3.0}]
    set leaves [dict create]
    foreach element $all {
      dict lappend leaves [list [dict get $element clock_net] [dict get $element clock_edge]] $element
    }
    set keyed {}
    set arrival [dict create]
    dict for {leaf members} $leaves {
      set x 0.0
      set y 0.0
      set time 0.0
      foreach element $members {
        set x [expr {$x + [dict get $element x]}]
        set y [expr {$y + [dict get $element y]}]
        set time [expr {$time + [dict get $element arrival]}]
      }
      set count [llength $members]
      dict set arrival $leaf [expr {$time / $count}]
      set column [expr {min(2, int(($x / $count - [$core xMin]) / $column_span))}]
      set sense [expr {$column % 2 ? -1 : 1}]
      set along [lmap element $members {list [expr {$sense * [dict get $element y]}] $element}]
      lappend keyed [list $column [expr {$sense * $y / $count}] $leaf \
        [lmap entry [lsort -integer -index 0 $along] {lindex $entry 1}]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
      lappend ordered {*}[lindex $entry 3]
    }

    set heads {}
    set tails {}
    for {set k 0} {$k < $chains} {incr k} {
      lappend heads [chain_head $k $scan_inputs]
      lappend tails [chain_tail $k]
    }
    foreach element $all {
      [dict get $element si] disconnect
    }
    foreach latch $tails {
      [$latch findITerm D] disconnect
    }

    set lengths {}
    set k 0
    foreach piece [cut $ordered $chains] {
      # leaves by domain, rising edge first, then latest arrival first
      set groups [dict create]
      foreach element $piece {
        dict lappend groups [list [dict get $element clock_net] [dict get $element clock_edge]] $element
      }
      set keyed {}
      dict for {leaf members} $groups {
        set element [lindex $members 0]
        lappend keyed [list [dict get $element domain] [dict get $element falling] [dict get $arrival $leaf] $leaf \
          $members]
      }
      set sorted [lsort -index 0 [lsort -integer -index 1 [lsort -real -decreasing -index 2 [lsort -index 3 $keyed]]]]

      # inside a leaf by place, from where the chain stands
      lassign [bterm_center [$block findBTerm scan_in\[$k\]]] x y
      set segment {}
      foreach entry $sorted {
        set path [leaf_path [lindex $entry 4] $x $y]
        lappend segment {*}$path
        set x [dict get [lindex $path end] x]
        set y [dict get [lindex $path end] y]
      }

      # a lockup latch wherever the clock or its edge changes
      set last [lindex $segment 0]
      [dict get $last si] connect [lindex $heads $k]
      foreach element [lrange $segment 1 end] {
        set edge_change [expr {[dict get $element falling] != [dict get $last falling]}]
        connect_scan $last [dict get $element si] [dict get $element domain] $edge_change
        set last $element
      }

      # the end latch takes the new last element, and its clock where the domain changed
      set latch [lindex $tails $k]
      [$latch findITerm D] connect [output_net $last]
      set clock [$latch findITerm CLK]
      lassign [clock_of [$clock getNet]] root inverted
      if {$root ne [dict get $last domain] || $inverted} {
        $clock disconnect
        $clock connect [dict get $last latch_clock]
      }
      lappend lengths [llength $segment]
      incr k
    }

    # buffers that fed scan inputs alone
    set removed 0
    set found 1
    while {$found} {
      set found 0
      foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
          continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          set found 1
        }
      }
    }
    puts "scan: [llength $all] elements on [dict size $leaves] leaves ordered by clock arrival, chain lengths $lengths,\
      [expr {$latches - $first_latch}] lockup latches added, $removed buffers removed"
  }
}
