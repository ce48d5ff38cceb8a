set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(EXTRACT_THREADS)

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the technology LEF gives the cuts no resistance; the platform's RC figures do, in kilohms
set rc_file [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "extract_wires: no cut resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
