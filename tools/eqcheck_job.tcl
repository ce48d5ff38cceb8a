#!/usr/bin/env tclsh
# tclsh tools/eqcheck_job.tcl BLOCK NETLIST STAGES WORK_DIR RTL..
# Writes WORK_DIR/in (reference, netlist copy, hints) and WORK_DIR/job.yaml for eqcheck, which is run in WORK_DIR.
lassign $argv block netlist stages work_dir
set sources [lrange $argv 4 end]
set threads [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 4}]
set budget [expr {[info exists ::env(EQUIV_BUDGET_S)] ? $::env(EQUIV_BUDGET_S) : 3600}]

# eqcheck refuses paths through links and inputs in its own folder
set work_dir [file normalize $work_dir]
set in_dir $work_dir/in
file delete -force $in_dir
file mkdir $in_dir

set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT SLVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $liberty_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release.lib.gz
  }
  lappend libraries $liberty_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
lappend libraries $liberty_dir/fakeram_256x64.lib $liberty_dir/fakeram7_256x32.lib

if {$block eq "conduit_pdu"} {
  set clocks {clk apb_pclk jtag_tck}
  set boxes {--blackbox pdu_slice}
} else {
  set clocks {clk}
  set boxes {}
}

# reference from the RTL, without the scan outputs
set command [list gatesyn ref --top $block --remove-port scan_out --findings $in_dir/ref.found -o $in_dir/ref.v]
foreach library $libraries {
  lappend command --lib $library
}
exec {*}$command {*}$boxes {*}$sources 2>@stderr

# netlist copy without the scan outputs
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module $block\\s*\\(\[^;\]*\\);" $text header]} {
  error "no module $block in $netlist"
}
set head [string range $text {*}$header]
regsub {\mscan_out\s*,\s*} $head {} head
regsub {,\s*scan_out\s*\)} $head {)} head
set text [string replace $text {*}$header $head]
if {![regsub {\moutput\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text]} {
  error "no scan_out output in $netlist"
}

# The slices' scan ports carry the chains only. The copy ties and opens them as the RTL does, so that the
# slices, compared at their pins, see the same inputs.
if {$block eq "conduit_pdu"} {
  set count [regsub -all {\.scan_in\s*\([^()]*\)} $text {.scan_in(8'h00)} text]
  regsub -all {\.scan_out\s*\([^()]*\)} $text {.scan_out()} text
  if {$count != 8} {
    error "found $count slice scan inputs in $netlist, not 8"
  }
}

set file [open $in_dir/net.v w]
puts -nonewline $file $text
close $file

file copy $stages $in_dir/stages

# job
set quoted [lmap library $libraries {string cat ' $library '}]
set clock_list [lmap clock $clocks {string cat ' $clock '}]
set file [open $work_dir/job.yaml w]
puts $file "input_paths:"
puts $file "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $file "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $file "verilog_design1_top: '$block'"
puts $file "verilog_design2_top: '$block'"
puts $file "liberty_files: \[[join $quoted {, }]\]"
puts $file "mode: replace"
puts $file "golden_x: free"
puts $file "coarse_cells: true"
puts $file "clock: \[[join $clock_list {, }]\]"
puts $file "constants: {scan_en: 0}"
if {[llength $clocks] > 1} {
  puts $file "control_rule: off"
}
puts $file "hints: \['in/stages'\]"
puts $file "threads: $threads"
puts $file "budget_wall_s: $budget"
puts $file "report_json: 'report.json'"
puts $file "log_file: 'eqcheck.log'"
close $file
