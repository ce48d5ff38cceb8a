# hold buffers of a database (cells that hold repair named hold*), by the endpoint that each chain of them feeds:
# the total, those on scan inputs, and the largest groups of endpoints by register name and pin
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# the loads past a hold buffer, through further hold buffers
proc chain_ends {inst} {
  set ends {}
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      set ends [concat $ends [chain_ends $load]]
    } else {
      lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [[$output getNet] getBTerms] {
    lappend ends "port [$bterm getName]"
  }
  return $ends
}

set total 0
set on_scan 0
array set groups {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set ends [chain_ends $inst]
  if {[lsearch -glob $ends */SI] >= 0} {
    incr on_scan
  }
  foreach end [lsort -unique [lmap end $ends {
    set name [string map {\\ ""} $end]
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$[^/]*/} $name {/} name
    set name
  }]] {
    incr groups($end)
  }
}
if {$total == 0} {
  error "hold_buffers: no hold buffer in $::env(HOLD_DB)"
}
puts "hold buffers: $total, $on_scan on scan inputs"
set ranked [lsort -integer -decreasing -index 0 [lmap name [array names groups] {list $groups($name) $name}]]
foreach entry [lrange $ranked 0 11] {
  puts [format "  %6d  %s" {*}$entry]
}
