# Slice clock tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] slice_setup.tcl]
source $flow_dir/slice_checks.tcl
source $flow_dir/slice_clocks.tcl
source $flow_dir/slice_reports.tcl

read_views_corners
read_db $results/2_place.odb
read_flow_constraints
set_dont_use $DONT_USE_CELLS
set_wires

# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from their registers: their clock pins come off before the tree is
# built and are hung on the register tree after it.
set sram_clock_pins [detach_clock_pins $SRAM_MASTER]
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
hang_on_register_tree $sram_clock_pins $SRAM_CLOCK_BUFFER $SRAM_CLOCK_LEVEL
global_connect

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

report_timing_summary "tree built"
report_clock_skew

# A configuration may swap SLVT cells for slower twins where the slack allows (the
# grade's second slice base, flow/vt_recovery.tcl)
if {[llength [info procs recover_vt]]} {
  recover_vt
}

repair_timing -setup -setup_margin $SETUP_MARGIN

set before_hold [cell_names]
repair_timing -hold -hold_margin $HOLD_MARGIN
global_connect
detailed_placement
report_hold_cells $before_hold hold_cells_cts.txt

check_macros
check_supplies
estimate_parasitics -placement
report_timing_summary "after repair"
report_clock_skew

write_db $results/3_cts.odb
write_def $results/3_cts.def
