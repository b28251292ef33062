# Layout settings of the 1.0 GHz grade's third top base: the second base's settings (the
# grade's outline, pins, slice places, grid, bumps, scan and spare plan, the tree views
# and trim that give the slices' registers the top's mean clock arrival, and its hold
# margins), on the grade's second slice base. The tree views are measured again on that
# slice (make b3-tree-views).

source [file join [file dirname [info script]] prf_top_1ghz_base2.vars.tcl]

# Recovery on the routed top (flow/top_recovery.tcl). LVT cells take RVT twins before the
# functional mode's hold repair, down to 110 ps of setup at SS: the goal's 105.3 ps and 4.7
# ps for the flow's extraction, which read the worst input path 2.6 ps worse than sign-off's.
# After the shift mode's repair, hold buffers come out of, or get faster on, the functional
# mode's paths under 115 ps where the routed repair's margin and 3 ps more stay in both
# modes: on the ends so recovered, sign-off read hold up to 1.6 ps and flat timing up to
# 2.4 ps worse than the flow's estimate (run record Power 5).
source [file join [file dirname [info script]] top_recovery.tcl]
set HOLD_RECOVERY_FUNC_STAGE 5_eco_func
set HOLD_RECOVERY_SHIFT_STAGE 5_eco_shift
set ROUTED_LVT_SLACK_PS 110
set HOLD_RECOVERY_SETUP_PS 115
set HOLD_RECOVERY_ALLOWANCE_PS 3
set HOLD_RECOVERY_CELLS {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# In shift the slices' result inputs need 108.7 ps of setup at SS (the goal), and a routed
# functional hold repair there can take a buffer that costs 60 ps of it: a layout of the tie
# orders per bank read 90.1 ps at wb_data0[306] into slice 2. The shift stage sizes the port
# and hold buffers of inputs under 115 ps, timing the hold that each size takes (run record
# Tie orders per bank).
set SHIFT_RECOVERY_SETUP_PS 115

# Setup repair after the tree and on the global routes to 100 ps at SS, by sizes and buffers
# within each cell's Vt. The tie order's compare runs from the arbiter's age and tag
# registers to the read ports' address registers, which sign-off read at 78.2 ps against the
# goal's 105.3 ps with the release's 10 ps; the flow's extraction reads them about 11 ps
# worse than sign-off's (66.9 against 78.2 ps). The repair changes no cell's Vt, for the
# leakage goal (its new cells brought 40 LVT cells more than release 3.0's layout had).
# On the routed top, cells then take smaller sizes of the same Vt where 100 ps of setup at
# SS stay, which took the top's own power at the workload from 13.68 to 13.37 mW (run record
# Third base repair). The input paths read within about 1 ps of sign-off's, and that
# recovery left some at 102 ps against the goal's 105.3, so a last setup repair on the
# extracted wires takes every path to 114 ps where sizes and buffers can (110 ps left sign-off
# at 109.1 ps for 0.004 mW less). A margin of 112 ps in the earlier repairs instead cost
# 0.28 mW (run record Tie orders per bank).
set SETUP_MARGIN 100
set SETUP_REPAIR_OPTIONS {-skip_vt_swap}
set ROUTED_POWER_RECOVERY_SETUP_PS 100
set ROUTED_SETUP_REPAIR_PS 114
