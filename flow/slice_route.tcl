# Slice routing: global route and repair, then detailed route on M2 to M6

source [file join [file dirname [info script]] slice_setup.tcl]
source $flow_dir/slice_checks.tcl
source $flow_dir/slice_reports.tcl

read_views_corners
read_db $results/3_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $DONT_USE_CELLS
set_wires

# Global route; it stops on any overflow
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_timing_summary "global route"

# Repair on the global routes; moved and new cells are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
set before_hold [cell_names]
repair_timing -hold -hold_margin $HOLD_MARGIN
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion.rpt
report_hold_cells $before_hold hold_cells_route.txt
estimate_parasitics -global_routing
report_timing_summary "global route, repaired"

# Detailed routing starts only from a clean global route and nearly met
# timing
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  if {$setup < $ROUTE_START_SETUP || $hold < $ROUTE_START_HOLD} {
    error [format "not routed: %s corner at %.1f ps setup and %.1f ps hold on the global routes" $corner $setup $hold]
  }
}
check_macros
check_supplies
write_db $results/4_groute.odb

detailed_route -output_drc $results/route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# A configuration may repair hold once more on the extracted wires (the grade's second
# slice base, flow/slice_routed_hold.tcl)
if {[llength [info procs repair_routed_hold]]} {
  repair_routed_hold
}

# The router cures antenna violations as it routes. ASAP7's technology LEF
# has no antenna rules and its library no diode, so the check finds nothing,
# and a violation it did find would stop the stage.
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations left after routing"
}
puts "antenna violations: $antenna_violations"

write_db $results/4_route.odb
write_def $results/4_route.def
