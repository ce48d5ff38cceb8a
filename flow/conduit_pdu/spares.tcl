source flow/common/spare_cells.tcl

spare_cells::index_rows

# The next change to the block is in the arbiter. A trial placement, which the global placement below starts
# afresh from, shows where the placer puts the arbiter, and two clusters stand at the centre of its cells ahead of the
# regular cover.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_placement -density $place_density
set arbiter_x 0
set arbiter_y 0
set arbiter_cells 0
foreach inst [$block getInsts] {
  if {[string match u_arbiter.* [$inst getName]]} {
    set box [$inst getBBox]
    set arbiter_x [expr {$arbiter_x + ([$box xMin] + [$box xMax]) / 2}]
    set arbiter_y [expr {$arbiter_y + ([$box yMin] + [$box yMax]) / 2}]
    incr arbiter_cells
  }
}
if {$arbiter_cells == 0} {
  error "spares: no cell of the arbiter"
}
set arbiter_x [expr {$arbiter_x / $arbiter_cells}]
set arbiter_y [expr {$arbiter_y / $arbiter_cells}]
puts "spares: the arbiter's $arbiter_cells cells centre on ([expr {double($arbiter_x) / $dbu}], [expr {double($arbiter_y) / $dbu}]) um in the trial placement"
for {set n 0} {$n < $spare_arbiter_clusters} {incr n} {
  spare_cells::add_cluster $arbiter_x $arbiter_y
}

# the cover's radius leaves room for the sampling pitch and the cluster's own width
set spare_radius [expr {$spare_max_distance - $spare_sample_pitch - $spare_cluster_reach}]
spare_cells::seed_lattice $spare_radius
spare_cells::cover $spare_radius $spare_sample_pitch 2
spare_cells::summary
