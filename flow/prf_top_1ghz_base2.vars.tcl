# Layout settings of the 1.0 GHz grade's second top base: the grade's settings (outline,
# pins, slice places, grid, bumps, scan, spare plan, tree), then a clock tree that gives
# the slices' registers the top's mean clock arrival, and the hold margins derived for it
# (Physical design derivations, The top's clock tree across the levels)

source [file join [file dirname [info script]] prf_top_1ghz.vars.tcl]

# The tree builder balances a slice's clk pin by the insertion of the slice's model, which
# is its latest register's. The tree stage gives it copies of the models whose insertion is
# the slice's register mean, measured on the routed slice, and one buffer level more
# (make b2-tree-views); every other stage reads the models as released.
# Checks that read these settings outside a stage have no results folder and need neither.
if {[info exists ::env(RESULTS_DIR)]} {
  set SLICE_TREE_VIEWS [file join [file dirname $::env(RESULTS_DIR)] tree_views]
  set CTS_MACRO_LIBS(slow) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $SLICE_TREE_VIEWS/prf_slice_slow.lib]
  set CTS_MACRO_LIBS(fast) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $SLICE_TREE_VIEWS/prf_slice_fast.lib]
}

# Trim of each slice's branch against the register means (flow/slice_clock_align.tcl), in
# place of the slice clock delay rule: sizes of the branch buffer, then one delay buffer of
# these cells in front of it where no size comes within the aim at FF. SS may be off by up
# to its aim.
source [file join [file dirname [info script]] slice_clock_align.tcl]
set SLICE_ALIGN_SIZES {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set SLICE_ALIGN_AIM_PS 1.5
set SLICE_ALIGN_SS_AIM_PS 6.0
set SLICE_ALIGN_DELAY_CELLS {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# The trim runs after the tree (sizes or a delay buffer), on the global routes (sizes) and
# last on the routed design's extracted wires before its hold repair in the functional mode
# (sizes or a delay buffer), whose edits are routed with the repair's. The global routes
# read a new connection without its wire, so they only size. The extracted wires read the
# slices 1 to 5 ps later against the top than the global routes did, and every step only
# delays a slice, so the earlier trims aim early by more than that (run record Clock
# alignment 2).
set SLICE_ALIGN_STEPS(placement) {size delay}
set SLICE_ALIGN_STEPS(global_routing) {size}
set SLICE_ALIGN_STEPS(extracted) {size delay}
set SLICE_ALIGN_TARGET(placement) {-10.0 -14.0}
set SLICE_ALIGN_TARGET(global_routing) {-6.0 -9.0}
set SLICE_ALIGN_TARGET(extracted) {0.0 0.0}
set SLICE_ALIGN_ECO_STAGE 5_eco_func

# Hold repair to 9 ps after the tree and 6 ps on the routed design, against the grade's 21
# and 19: the flat check's 5 ps floor, the 0.3 ps by which flat timing read the port
# classes worse than the top's own timing on the aligned tree, and 0.3 ps for the flat
# check's two-corner session make 5.6 ps on the routed design; the tree's estimates read
# hold 2.5 ps better than the global routes (Physical design derivations, The top's clock
# tree across the levels).
set HOLD_MARGIN 9
set HOLD_MARGIN_ECO 6

# SLVT only where synthesis put it and the path needs it: no repair takes it, and the tree
# stage swaps the others for LVT where 20 ps of setup at SS stay (release 2.1's grade top
# had 3.10% SLVT cells, most from the placement's repairs)
lappend DONT_USE_CELLS *_ASAP7_75t_SL
source [file join [file dirname [info script]] vt_recovery.tcl]
set VT_RECOVERY_SLACK_PS 20
