set sdc_mode shift
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks_shift.sdc]
source [file join $sdc_dir derates.sdc]

# test: the reset ports drive the domain resets, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# shift: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir interfaces.sdc]
