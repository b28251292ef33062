# Layout settings of the top level, 1.0 GHz speed grade: the 850 MHz grade's settings
# (outline, pins, slice places, grid, bumps, scan, tree), then what the grade changes

source [file join [file dirname [info script]] prf_top.vars.tcl]

# Supply drop at the peak workload: SRAMs and slices draw their planned power at 1.0 GHz,
# the 850 MHz grade's figures scaled by 1000/850.
set MASK_SRAM_POWER_MW 2.118
set SLICE_POWER_MW 32.9
