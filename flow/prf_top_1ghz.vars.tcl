# Layout settings of the top level, 1.0 GHz speed grade: the 850 MHz grade's settings
# (outline, pins, slice places, grid, bumps, scan, tree), then what the grade changes

source [file join [file dirname [info script]] prf_top.vars.tcl]

# Supply drop at the peak workload: SRAMs and slices draw their planned power at 1.0 GHz,
# the 850 MHz grade's figures scaled by 1000/850.
set MASK_SRAM_POWER_MW 2.118
set SLICE_POWER_MW 32.9

# Spare cells: every site within 25 um of a cluster in the top region and 35 um in
# the channels and port strips, whose clusters have no flops. Flops go on the top's
# clock, and beside the AXI registers on the AXI clock.
source [file join [file dirname [info script]] spare.vars.tcl]
set SPARE_LEVEL top
set SPARE_RADIUS {top 25 channel 35}
set SPARE_CLOCKS {top {gate u_clocks.u_top_gate.u_icg} axi {gate u_clocks.u_axi_gate.u_icg}}

# Hold repair 4 ps deeper than the release's. On the base with spare cells, flat timing
# read the top's port paths 12.6 ps worse than the top's timing on the slices' views
# (req_tag[36]: 3.1 ps flat at FF against 15.7 ps at the top), where the release's
# margins allow for 8.4 ps (run record Spare cells 1).
set HOLD_MARGIN 21
set HOLD_MARGIN_ECO 19
