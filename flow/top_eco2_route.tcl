# Held-net route of a metal-only ECO: only the changed nets are routed, every other wire stays

# The scratch DEF holds every net but the changed ones as a special net, whose wiring the
# router keeps as it is, and the changed nets without wires. The routed changed nets then
# go into the patched DEF, whose other statements stay byte-equal to the start's.

source [file join [file dirname [info script]] top_setup.tcl]
set splice [list python3 [file join $flow_dir .. scripts eco_splice.py]]
set started [clock milliseconds]

proc elapsed {} {
  global started
  return [format "%.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Nets to route: the changed ones, and any that the router's access repair releases
set route_nets $results_dir/eco_route_nets.txt
file copy -force $::env(ECO_CHANGED_NETS) $route_nets
exec {*}$splice hold --edited $::env(ECO_EDITED_DEF) --changed $route_nets --tech-lef $TECH_LEF \
  --out $results_dir/eco_held.def >@ stdout

read_corners
read_def $results_dir/eco_held.def
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]
puts "held DEF read: [elapsed]"

proc regular_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# A held net whose pin the router finds no way into (DRT-1231) is released: its special
# wiring goes, and it is routed with the changed nets in the next round
proc release_nets {message} {
  global block route_nets
  set released {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
      $net clearSpecial
      lappend released $word
    }
  }
  set file [open $route_nets a]
  foreach name [lsort -unique $released] {
    puts $file $name
  }
  close $file
  return [lsort -unique $released]
}

set drc_report $results_dir/eco_route_drc.rpt
for {set round 1} {1} {incr round} {
  foreach net [regular_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 50 -verbose
  puts "global route of [llength [regular_nets]] nets: [elapsed]"
  if {![catch {detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER \
      -output_drc $drc_report -verbose 1} message]} {
    break
  }
  if {![string match *1231* $message] || $round == $ECO_ROUTE_ROUNDS} {
    error "detailed route of the changed nets: $message"
  }
  set released [release_nets $message]
  if {[llength $released] == 0} {
    error "detailed route of the changed nets stopped on a pin without access, and no held net was named: $message"
  }
  puts "route round $round: released [llength $released] held nets at pins without access: [join $released { }]"
}
puts "detailed route: [elapsed]"

set faults 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {[string match {*bbox = *} $line]} {
    incr faults
  }
}
close $file
puts "routing faults after the held-net route: $faults"
if {$faults > 0} {
  error "$faults routing faults left; see $drc_report"
}
write_def $results_dir/eco_routed.def

exec {*}$splice splice --edited $::env(ECO_EDITED_DEF) --routed $results_dir/eco_routed.def \
  --start $::env(ECO_START_DEF) --changed $route_nets --out $::env(ECO_ROUTED_DEF) >@ stdout
puts "spliced DEF $::env(ECO_ROUTED_DEF): [elapsed]"
