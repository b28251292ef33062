# A metal-only ECO routed as ECO 1 was: the edits on the routed database, an incremental
# global route, and detailed routes of the whole database with fault rounds

source [file join [file dirname [info script]] top_setup.tcl]
set started [clock milliseconds]

read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]

global_route -start_incremental
source $flow_dir/top_eco2_trial_procs.tcl
source $::env(ECO_EDITS)
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "edit: [dict size $changed] nets to route again"
global_route -end_incremental

# Nets that the router names at a fault are taken up and routed again, as ECO 1's first round
proc fault_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match {*srcs:*} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

set drc_report $results_dir/eco_incremental_drc.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER -output_drc $drc_report -verbose 1
for {set round 1} {$round <= $ECO_ROUTE_ROUNDS} {incr round} {
  set names [fault_nets $drc_report]
  if {[llength $names] == 0} {
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route round $round: the [llength $names] nets at the faults routed again"
  detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER -output_drc $drc_report -verbose 1
}

set faults 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {[string match {*bbox = *} $line]} {
    incr faults
  }
}
close $file
puts "routing faults after the incremental route: $faults"
write_def $::env(ECO_ROUTED_DEF)
puts [format "incremental route: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
