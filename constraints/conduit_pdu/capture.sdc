set sdc_mode capture
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir derates.sdc]

# test: the reset ports drive the domain resets, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# capture at speed: the flops take D, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir interfaces.sdc]
