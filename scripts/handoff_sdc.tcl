source flow/$::env(HANDOFF_BLOCK)/setup.tcl
set output $::env(HANDOFF_SDC)

read_db $build_dir/8_eco.odb
set ::clock_tree_built 1
set_parasitics
foreach corner [dict keys $corner_process] {
  read_spef -corner $corner $build_dir/views/view_$corner.spef
}

# the port budgets take their reference register from the extracted tree at both corners
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
write_sdc $output.raw

# The driving cell is written with the slow corner's library name, which a session at another corner lacks.
# Without the name, each corner finds the cell in its own library.
set stream [open $output.raw]
set text [read $stream]
close $stream
set stream [open $output w]
puts -nonewline $stream [regsub -all -- {-library \S+ } $text {}]
close $stream
file delete $output.raw
