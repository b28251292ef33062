# Layout settings of the 1.0 GHz grade's second slice base: the grade's settings (outline,
# pins, SRAM columns, grid, scan, spare plan, tree), then what the base changes

source [file join [file dirname [info script]] prf_slice_1ghz.vars.tcl]

# SLVT only where synthesis put it and the path needs it: no repair takes it, and the tree
# stage swaps the others for LVT where 20 ps of setup at SS stay. Synthesis puts SLVT
# inverters on most operand outputs, since its estimate counts a deeper tree behind the
# held entries' clock gates.
lappend DONT_USE_CELLS *_ASAP7_75t_SL
source [file join [file dirname [info script]] vt_recovery.tcl]
set VT_RECOVERY_SLACK_PS 20

# The kit's FF RVT library groups the arcs of XOR2x2 and XNOR2x2 unlike its SS library, so
# a session with both corners passes their FF arc by (STA-1122). Synthesis gives the held
# stages' select conversion one XOR2x2; sign-off times each corner alone and sees the arc.
# Repairs take neither cell, so the one from synthesis stays the only one.
set FLOW_ACCEPTED_WARNINGS {STA-1122}
lappend DONT_USE_CELLS XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R

# Hold repair to 12 ps after the tree and on the global routes, against the grade's 15
set HOLD_MARGIN 12

# SRAM clock one tree stage ahead of the registers
set SRAM_CLOCK_LEVEL 3

# Hold repair once more on the routed slice's extracted wires, to 3 ps: the slice's own
# registers stay 10 ps or more apart there (5 ps of the flat check, 4.5 ps by which flat
# timing read release 2.1's slice worse than its own timing, 0.5 ps between the flow's
# and sign-off's extraction), and port paths need 0 ps at sign-off at every corner, which
# TT reads 1.5 ps better than FF and sign-off 0.7 ps worse than the flow
source [file join [file dirname [info script]] slice_routed_hold.tcl]
set ROUTED_HOLD_MARGIN 3

# Setup repair to 50 ps: the BIST compare of capture (test mode reads the write source
# into the compare) limits flat capture timing, which the flat check holds to 40 ps. On
# this base flat timing read it 7.0 ps worse than the slice alone (slice 3, 70.3 against
# 77.3 ps), and routing moved it by up to 3 ps against the global routes.
set SETUP_MARGIN 50

# LVT recovery in the tree stage: an LVT cell takes its RVT twin where 5 ps more than the
# setup repair's margin stay, so that the repair after it leaves it be
set VT_RECOVERY_LVT_SLACK_PS 55

# LVT recovery once more on the routed slice's extracted wires, down to 54 ps of setup at
# SS: the flat check's 40 ps and 14 ps for flat timing, which read the BIST compare 7 to 13
# ps worse than the slice alone on this base's tops (13 ps with the recovery at 48 ps)
set ROUTED_LVT_SLACK_PS 54
