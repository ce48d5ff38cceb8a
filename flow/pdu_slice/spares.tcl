source flow/common/spare_cells.tcl

# the cover's radius leaves room for the sampling pitch and the cluster's own width
set spare_radius [expr {$spare_max_distance - $spare_sample_pitch - $spare_cluster_reach}]
spare_cells::index_rows
spare_cells::seed_lattice $spare_radius
spare_cells::cover $spare_radius $spare_sample_pitch 2
spare_cells::summary
