# prf_top_1ghz, the layout flow's constraints: the functional and capture modes at once

source [file join [file dirname [info script]] clocks_core.sdc]

# Mode
# Scan is off. test_mode is left free, so that synthesis and every repair see the capture
# paths through the slices' memory bypass and the mask BIST compare beside the functional
# ones; at 1.0 ns those are the longest. test_mode itself gets no input delay, so no path
# starts at it: it is static while either mode runs, and sign-off holds it in each mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]
source [file join [file dirname [info script]] derates.sdc]
source [file join [file dirname [info script]] ports_core.sdc]
