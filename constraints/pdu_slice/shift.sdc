set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks_shift.sdc]
source [file join $sdc_dir derates.sdc]

# shift: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir interfaces.sdc]
