# Top global and detailed routing

source [file join [file dirname [info script]] top_setup.tcl]

read_corners
read_db $results_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $DONT_USE_CELLS
set_wire_values

# Global route. Overflow stops the run here.
global_route -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, after the slices' clocks are evened out again
global_route -start_incremental
balance_slice_clocks global_routing
repair_timing -setup -setup_margin $SETUP_MARGIN {*}$SETUP_REPAIR_OPTIONS
repair_timing -hold -hold_margin $HOLD_MARGIN_ROUTE
detailed_placement
global_route -end_incremental
check_placement

write_db $results_dir/4_groute.odb
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Detailed routing starts only on a design that nearly meets timing
set worst [sta::worst_slack -max]
if {$worst < -$ROUTE_SLACK_LIMIT} {
  error [format "worst setup slack %.1f ps at global route; not routed in detail" $worst]
}

# Detailed route on M1 to M7. The kit's technology LEF has no antenna rules,
# so the router's own antenna cure has nothing to do; check_antennas reports it.
detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results_dir/5_route_drc.rpt -verbose 1
check_antennas
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

# Parasitics for the hold repair that follows; the extraction comes after the
# database is written, since it drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/5_route.spef
