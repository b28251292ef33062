# prf_top_1ghz, scan capture mode (at speed). Drive, load and derates as in the 850 MHz
# grade.

source [file join [file dirname [info script]] clocks_core.sdc]

# Mode
# Capture runs in test mode with the scan muxes on their functional inputs, so the slices'
# read data registers take the banks' write data in place of the SRAM outputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] ports_core.sdc]
