foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# partitions and their own layouts
# A partition's layout is taken from the build folder beside this one, at its final stage (PICTURE_PARTITION_DEF) or
# else at this block's. Its macros are copied into this block for the picture only, because the partition's abstract
# shows none of them.
set build [file dirname [file dirname $::env(PICTURE_DEF)]]
set partition_def [file tail $::env(PICTURE_DEF)]
if {[info exists ::env(PICTURE_PARTITION_DEF)] && $::env(PICTURE_PARTITION_DEF) ne ""} {
  set partition_def $::env(PICTURE_PARTITION_DEF)
}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set layout [file join $build [$master getName] $partition_def]
  if {[$master isBlock] && [file exists $layout]} {
    lappend partitions $inst $layout
  } elseif {[$master isBlock]} {
    puts "no layout at $layout: [$inst getName] is drawn as its abstract"
  }
}

set lef_folders [lsort -unique [lmap lef $::env(PICTURE_LEFS) {file dirname $lef}]]
set placements [dict create]
foreach {inst layout} $partitions {
  if {![dict exists $placements $layout]} {
    set macros {}
    set scale 1.0
    set channel [open $layout]
    while {[gets $channel line] >= 0} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        set scale [expr {double($dbu) / $units}]
      }
      if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name cell x y orient]} {
        foreach folder $lef_folders {
          set lef [file join $folder $cell.lef]
          if {[file exists $lef]} {
            if {[[ord::get_db] findMaster $cell] eq "NULL"} {
              read_lef $lef
            }
            lappend macros $name $cell [expr {round($x * $scale)}] [expr {round($y * $scale)}] $orient
            break
          }
        }
      }
      if {[string match "END COMPONENTS*" $line]} {
        break
      }
    }
    close $channel
    dict set placements $layout $macros
  }

  # place each macro in the partition's frame, then carry its transform into this block
  set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  foreach {name cell x y orient} [dict get $placements $layout] {
    set macro [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "[$inst getName]/$name"]
    $macro setOrient [dict get $def_orient $orient]
    $macro setLocation $x $y
    set transform [$macro getTransform]
    $transform concat [$inst getTransform]
    $macro setOrient [$transform getOrient]
    $macro setOrigin {*}[$transform getOffset]
    $macro setPlacementStatus FIRM
  }
}

# strips and channels between the rows of partitions
set labels {}
set rows [lsort -integer -index 0 [lmap {inst layout} $partitions {
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set bottom [$die yMin]
set name "south strip"
foreach row $rows {
  lassign $row low high
  if {$low > $bottom} {
    lappend labels [$die xCenter] [expr {($bottom + $low) / 2}] $name center 11
    set name "middle channel"
  }
  set bottom [expr {max($bottom, $high)}]
}
if {$rows ne {}} {
  lappend labels [$die xCenter] [expr {($bottom + [$die yMax]) / 2}] "north strip" center 11
}

# partitions and macros of this level by name, the macros inside partitions by colour alone
set partition_names [lmap {inst layout} $partitions {$inst getName}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getName] in $partition_names} {
    lappend labels [expr {([$box xMin] + [$box xMax]) / 2}] $y [$inst getName] center 14
  } elseif {[[$inst getMaster] isBlock] && ![string match */* [$inst getName]]} {
    lappend labels [expr {[$box xMin] + $dbu / 2}] $y [$inst getName] "left center" 11
  }
}

# each macro type in a highlight group of its own: magenta, yellow, red, cyan, green
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $partition_names} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
set highlights {}
foreach inst [$block getInsts] {
  set type [lsearch $masters [[$inst getMaster] getName]]
  if {$type >= 0} {
    lappend highlights [$inst getName] [lindex {3 1 4 2 0 5 6} $type]
  }
}

# spare cells in cyan, spares in use in red and named
set marks {}
proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set tie [string match TIE* [[$inst getMaster] getName]]
    set used [expr {!$tie && [drives_net $inst]}]
    lappend highlights [$inst getName] [expr {$used ? 4 : 2}]
    if {$used} {
      set box [$inst getBBox]
      regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
      lappend marks [$box xMax] [$box yMax] $kind
    }
  }
}

# the longer side about 900 pixels
set width [expr {900 * [$die dx] / max([$die dx], [$die dy])}]

# power grid hidden, signal wires in grey
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Layers/*" color "#484848"

  foreach {name group} $highlights {
    gui::highlight_inst $name $group
  }
  foreach {x y text anchor size} $labels {
    gui::add_label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $text $anchor white $size
  }
  foreach {x y text} $marks {
    gui::add_label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $text "bottom left" red 10
  }

  save_image -width $width $::env(PICTURE_PNG)
} false
