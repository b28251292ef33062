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
