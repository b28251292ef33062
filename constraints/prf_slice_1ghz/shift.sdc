# prf_slice_1ghz, scan shift mode: the shift clocks, the tester period and the scan
# budgets of the 850 MHz grade, which the speed grade keeps

source [file join [file dirname [info script]] .. prf_slice shift.sdc]
