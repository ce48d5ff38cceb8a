set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir derates.sdc]

# capture at speed: the flops take D, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir interfaces.sdc]
