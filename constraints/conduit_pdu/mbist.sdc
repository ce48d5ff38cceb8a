set sdc_mode mbist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir derates.sdc]

# memory test: the reset synchronizers drive the domain resets
set_case_analysis 0 [get_ports test_mode]

# memory test: functional clocking, with the BIST multiplexers inside the slices
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir interfaces.sdc]
