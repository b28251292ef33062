# ECO 2's final views from the routed patch: database, DEF, netlist, chains, parasitics and timing

source [file join [file dirname [info script]] top_setup.tcl]
set final_dir $::env(FINAL_DIR)

# The routed patch comes as a DEF, whose unchanged wiring is the start's
read_corners {slow fast typical}
read_def $::env(ECO_ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values

# Fill, supply grid and cells are the start's, so the fill and supply steps of the
# grade's finish stage are not run again
check_placement
write_db $results_dir/6_final.odb
write_def $final_dir/$DESIGN.def
write_verilog $final_dir/$DESIGN.v

# Chain definition
source $flow_dir/chains.tcl
write_chain_definition $final_dir/$DESIGN.chains $DESIGN $SHIFT_GROUPS $SHIFT_GROUP_GATES $CLOCK_PORT_GROUP \
  [dict create $SLICE_MASTER [read_chain_lengths $::env(SLICE_VIEWS)/$SLICE_MASTER.chains]]

# Parasitics and timing, the constraints read again on the extracted wires as the
# grade's finish stage does
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/$DESIGN.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $final_dir/$DESIGN.spef
}
read_sdc $::env(SDC)
foreach corner {slow fast typical} {
  read_spef -corner $corner $final_dir/$DESIGN.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
