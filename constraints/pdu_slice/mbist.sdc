set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir derates.sdc]

# memory test: functional clocking
set_case_analysis 0 [get_ports scan_en]

# memory test: the wrapper multiplexers pass the BIST command to the macros, so the array port is not timed into them
set_case_analysis 1 [get_ports bist_mode]

source [file join $sdc_dir interfaces.sdc]
