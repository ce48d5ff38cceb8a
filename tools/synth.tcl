# gatesyn tools/synth.tcl BLOCK OUT_DIR SOURCES..
lassign $argv block out_dir
set sources [lrange $argv 2 end]
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# slow corner, LVT first: it sets the units and gives the flops and clock buffers
foreach flavor {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $liberty_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release.lib.gz
  }
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# macros last, since their views count in ns
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $liberty_dir/$macro.lib
}
if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
  read_liberty $::env(SLICE_LIB)
}

set_thread_count $::env(SYNTH_THREADS)

# RVT is read only for the instantiated clock gates and the port drivers of the constraints.
# DFFHQx4 has no scan twin, scan flops come in at layout, and fractional drives crowd pin access.
set_dont_use {*_ASAP7_75t_R DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -per_port

# registers pair by name with the RTL and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the top takes the slice as a hardened block
if {$block eq "conduit_pdu"} {
  read_rtl -top $block -blackbox pdu_slice {*}$sources
} else {
  read_rtl -top $block {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/$block/func.sdc

# Port budgets count from the mean clock arrival at the registers, which the constraints take from the built tree.
# Zero latency has synthesis count them the same way, instead of from the clock port.
set_clock_latency 0 [all_clocks]

# clock gates stay even where an enable is constant
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# the reset selects of pdu_reset_sync stay the cells that the RTL instantiates
set selects [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_L || ref_name == INVx1_ASAP7_75t_L"]
puts "reset select cells kept: [llength $selects]"
if {[llength $selects]} {
  set_dont_touch $selects
}

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
