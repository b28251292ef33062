# Read-back of an ECO's routed DEF: the design, its parasitics and its timing

source [file join [file dirname [info script]] top_setup.tcl]

read_corners
read_def $::env(ECO_ROUTED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets with pins and no wire: $unrouted"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/[file rootname [file tail $::env(ECO_ROUTED_DEF)]].spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/[file rootname [file tail $::env(ECO_ROUTED_DEF)]].spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
