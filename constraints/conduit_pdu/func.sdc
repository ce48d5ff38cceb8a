set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir derates.sdc]

# functional: the reset synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]

# functional: every flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir interfaces.sdc]
