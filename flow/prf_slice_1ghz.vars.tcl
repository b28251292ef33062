# Layout settings of the slice partition, 1.0 GHz speed grade: the 850 MHz grade's
# settings (outline, pins, SRAM columns, grid, scan, tree), then what the grade changes

source [file join [file dirname [info script]] prf_slice.vars.tcl]

# Detailed routing starts only from global routes on which setup misses by at most 2%
# of the period and hold by no more than 10 ps.
set ROUTE_START_SETUP -20

# Supply drop estimate: each SRAM at its planned power at 1.0 GHz, in mW
set SRAM_POWER_MW 1.412

# Spare cells: every site within 20 um of a cluster, the flops on the slice clock
source [file join [file dirname [info script]] spare.vars.tcl]
set SPARE_LEVEL slice
set SPARE_RADIUS {slice 20}
set SPARE_CLOCKS {core {port clk}}

# Chains of 739 balance the design's 15 chains with the spare flops in: four slices
# of 2,390 scan flops and 34 spare flops each, and the top's 1,376 and 18 spare
# flops, make 739 a chain, so each slice's partial chain holds 207.
set SCAN_CHAIN_LENGTH 739
