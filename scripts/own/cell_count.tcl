set level $::env(COUNT_LEVEL)
set database $::env(COUNT_DB)

if {![file readable $database]} {
  puts "cell_total: FAIL: $level has no placed database ($database)"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# standard cells as placement counts them: no fill, decap or tap, and no macro or partition
set placed 0
set unplaced 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match BLOCK* [$master getType]]} {
    incr blocks
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
puts "cells $level $database placed $placed unplaced $unplaced blocks $blocks"
