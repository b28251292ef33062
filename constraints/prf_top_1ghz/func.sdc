# prf_top_1ghz, functional mode. Drive, load and derates as in the 850 MHz grade.

source [file join [file dirname [info script]] clocks_core.sdc]

# Mode
# Scan and the slices' memory bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] ports_core.sdc]
