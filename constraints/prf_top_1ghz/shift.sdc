# prf_top_1ghz, scan shift mode: the tester clock, the five staggered shift clocks and
# the budgets of the 850 MHz grade, which the speed grade keeps

source [file join [file dirname [info script]] .. prf_top shift.sdc]
