# Layout settings of the slice partition, 1.0 GHz speed grade: the 850 MHz grade's
# settings (outline, pins, SRAM columns, grid, scan, tree), then what the grade changes

source [file join [file dirname [info script]] prf_slice.vars.tcl]

# Detailed routing starts only from global routes on which setup misses by at most 2%
# of the period and hold by no more than 10 ps.
set ROUTE_START_SETUP -20

# Supply drop estimate: each SRAM at its planned power at 1.0 GHz, in mW
set SRAM_POWER_MW 1.412
