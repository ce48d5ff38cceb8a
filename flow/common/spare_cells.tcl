# spare-cell clusters, placed and fixed before global placement
namespace eval spare_cells {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
  variable clusters {}
  variable occupied
  array set occupied {}

  # Every cluster holds the same cells: scan flops for a register that a fix adds, and the gates that metal-only
  # fixes most often need, at drive strengths that the design uses. The kit has no two-input mux, so an AO22
  # (as in the scan muxes) stands in for one.
  variable mix {
    sdf SDFHx1_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 2
    invx2 INVx2_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 2
    bufx4 BUFx4f_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 1
    nor2 NOR2x1_ASAP7_75t_L 1
    and2 AND2x2_ASAP7_75t_L 1
    or2 OR2x2_ASAP7_75t_L 1
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
  }
  variable tie_master TIELOx1_ASAP7_75t_L

  proc fixed {inst} {
    expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}
  }

  # what already stands in each row: taps, end caps, held registers and earlier clusters, not the cells that the
  # global placement will move
  proc index_rows {} {
    variable block
    variable occupied
    array unset occupied
    foreach row [$block getRows] {
      set occupied([lindex [$row getOrigin] 1]) {}
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" || ![fixed $inst]} {
        continue
      }
      set box [$inst getBBox]
      if {[info exists occupied([$box yMin])]} {
        lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
      }
    }
  }

  # free spans of a row, as pairs of x in database units
  proc free_spans {row} {
    variable occupied
    set box [$row getBBox]
    set spans {}
    set cursor [$box xMin]
    foreach taken [lsort -integer -index 0 $occupied([lindex [$row getOrigin] 1])] {
      lassign $taken x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      if {$x0 > $cursor} {
        lappend spans [list $cursor $x0]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < [$box xMax]} {
      lappend spans [list $cursor [$box xMax]]
    }
    return $spans
  }

  proc overlap {spans_a spans_b} {
    set result {}
    foreach a $spans_a {
      foreach b $spans_b {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$x1 > $x0} {
          lappend result [list $x0 $x1]
        }
      }
    }
    return $result
  }

  # the cluster's cells, its tie cell among them, split into two rows of about equal width
  proc cluster_rows {} {
    variable db
    variable mix
    variable tie_master
    set cells [list [list tie [$db findMaster $tie_master]]]
    foreach {kind master count} $mix {
      for {set n 0} {$n < $count} {incr n} {
        lappend cells [list ${kind}_$n [$db findMaster $master]]
      }
    }
    set cells [lsort -decreasing -command {apply {{a b} {
      expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $cells]
    set rows {{} {}}
    set widths {0 0}
    foreach cell $cells {
      set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
      lset rows $side [concat [lindex $rows $side] [list $cell]]
      lset widths $side [expr {[lindex $widths $side] + [[lindex $cell 1] getWidth]}]
    }
    list $rows [expr {max([lindex $widths 0], [lindex $widths 1])}]
  }

  # The nearest place to (x, y) where two abutting rows have a common free span as wide as the cluster.
  proc free_place {x y width} {
    variable block
    variable dbu
    set best {}
    set rows_by_y {}
    foreach row [$block getRows] {
      dict lappend rows_by_y [lindex [$row getOrigin] 1] $row
    }
    foreach row [$block getRows] {
      set row_y [lindex [$row getOrigin] 1]
      set height [[$row getSite] getHeight]
      if {abs($row_y - $y) > 10 * $dbu} {
        continue
      }
      if {![dict exists $rows_by_y [expr {$row_y + $height}]]} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set row_x [lindex [$row getOrigin] 0]
      foreach upper [dict get $rows_by_y [expr {$row_y + $height}]] {
        foreach span [overlap [free_spans $row] [free_spans $upper]] {
          lassign $span x0 x1
          set x0 [expr {$row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
          if {$x1 - $x0 < $width} {
            continue
          }
          set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
          set left [expr {$row_x + (($left - $row_x) / $site_width) * $site_width}]
          if {$left < $x0} {
            incr left $site_width
          }
          if {$left + $width > $x1} {
            continue
          }
          set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $upper $left]
          }
        }
      }
    }
    return $best
  }

  proc add_cluster {x y} {
    variable block
    variable dbu
    variable clusters
    variable occupied
    lassign [cluster_rows] rows width
    set place [free_place $x $y $width]
    if {$place eq ""} {
      error "spares: no free place for a cluster near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    lassign $place distance lower upper left
    set name [format spare_c%02d [llength $clusters]]
    set low [odb::dbNet_create $block ${name}_low]

    set count 0
    foreach row [list $lower $upper] cells $rows {
      set cursor $left
      foreach cell $cells {
        lassign $cell kind master
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        foreach iterm [$inst getITerms] {
          if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set cursor [expr {$cursor + [$master getWidth]}]
        incr count
      }
      lappend occupied([lindex [$row getOrigin] 1]) [list $left $cursor]
    }
    $low setDoNotTouch 1
    set center_x [expr {$left + $width / 2}]
    set center_y [lindex [$upper getOrigin] 1]
    lappend clusters [list $name $center_x $center_y $count]
    return [list $center_x $center_y]
  }

  # Diamonds of the radius tile the plane with their centres on a square grid turned 45 degrees: rows of centres
  # one radius apart, two radii along a row, every other row offset by one. A centre whose nearest free place is
  # too far off is left out, and the cover below fills what it leaves.
  proc seed_lattice {radius} {
    variable block
    variable dbu
    set core [$block getCoreArea]
    set radius [expr {round($radius * $dbu)}]
    lassign [cluster_rows] rows width
    set line 0
    for {set y [expr {[$core yMin] + $radius / 2}]} {$y < [$core yMax]} {incr y $radius} {
      set start [expr {[$core xMin] + $radius / 2 + ($line % 2) * $radius}]
      for {set x $start} {$x < [$core xMax]} {incr x [expr {2 * $radius}]} {
        set place [free_place $x $y $width]
        if {$place ne "" && [lindex $place 0] <= $radius / 2} {
          add_cluster $x $y
        }
      }
      incr line
    }
  }

  # Sample points every few micrometres over the rows, where any cell can stand, and candidates on a coarser grid.
  # Clusters go greedily where they cover the most samples not yet within the radius of one.
  proc cover {radius sample_pitch candidate_every} {
    variable block
    variable dbu
    variable clusters
    set radius [expr {round($radius * $dbu)}]
    set samples {}
    set candidates {}
    set step [expr {round($sample_pitch * $dbu)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set height [expr {[$box yMax] - [$box yMin]}]
      set row_step [expr {max(1, $step / $height)}]
      set row_index [expr {[$box yMin] / $height}]
      if {$row_index % $row_step != 0} {
        continue
      }
      set y [expr {[$box yMin] + $height / 2}]
      set column 0
      for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        lappend samples [list $x $y]
        if {$column % $candidate_every == 0 && ($row_index / $row_step) % $candidate_every == 0} {
          lappend candidates [list $x $y]
        }
        incr column
      }
    }

    # each candidate where a cluster would actually stand, clear of taps and earlier clusters
    lassign [cluster_rows] rows width
    set placed {}
    foreach candidate $candidates {
      set place [free_place {*}$candidate $width]
      if {$place ne ""} {
        lassign $place distance lower upper left
        lappend placed [list [expr {$left + $width / 2}] [lindex [$upper getOrigin] 1]]
      }
    }
    set candidates [lsort -unique $placed]

    set uncovered {}
    for {set s 0} {$s < [llength $samples]} {incr s} {
      lassign [lindex $samples $s] x y
      set near 0
      foreach cluster $clusters {
        if {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y) <= $radius} {
          set near 1
          break
        }
      }
      if {!$near} {
        dict set uncovered $s 1
      }
    }

    set reach {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      set within {}
      dict for {s unused} $uncovered {
        lassign [lindex $samples $s] x y
        if {abs($cx - $x) + abs($cy - $y) <= $radius} {
          lappend within $s
        }
      }
      lappend reach $within
    }

    while {[dict size $uncovered] > 0} {
      set best -1
      set best_gain 0
      for {set c 0} {$c < [llength $candidates]} {incr c} {
        set gain 0
        foreach s [lindex $reach $c] {
          if {[dict exists $uncovered $s]} {
            incr gain
          }
        }
        if {$gain > $best_gain} {
          set best $c
          set best_gain $gain
        }
      }
      if {$best < 0} {
        set first [lmap s [lrange [dict keys $uncovered] 0 4] {lmap value [lindex $samples $s] {expr {$value / $dbu}}}]
        error "spares: [dict size $uncovered] sample points are out of reach of every candidate, such as $first um"
      }
      lassign [add_cluster {*}[lindex $candidates $best]] x y
      lset reach $best {}
      foreach s [dict keys $uncovered] {
        lassign [lindex $samples $s] sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $radius} {
          dict unset uncovered $s
        }
      }
    }
  }

  proc summary {} {
    variable clusters
    set cells 0
    foreach cluster $clusters {
      incr cells [lindex $cluster 3]
    }
    puts "spares: [llength $clusters] clusters of [lindex [lindex $clusters 0] 3] cells, $cells spare cells"
  }
}
