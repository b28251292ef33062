# Top hold repair on the routed database in one mode, timed on extracted parasitics

# The flow repairs hold in the functional mode before routing. This stage runs once in
# the functional mode and once in shift, where scan_en and the scan inputs are timed
# against the ring counter's clock and the chains against the shift clocks, and it
# mends only the ends that still miss.

source [file join [file dirname [info script]] top_setup.tcl]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

read_corners
read_db $results_dir/$from.odb
set ::clock_tree_built 1
set_dont_use $DONT_USE_CELLS
set_wire_values
set block [ord::get_db_block]

# Parasitics of the routed wires at both corners; nets that the repair makes are
# estimated from their global routes. The port budgets count from clock arrivals at
# registers, so the constraints are read once the parasitics are in, and the
# parasitics again after them for the loads that they set.
proc read_routed_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
estimate_parasitics -global_routing
read_routed_parasitics $results_dir/$from.spef
read_sdc $::env(SDC)
read_routed_parasitics $results_dir/$from.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A configuration may give LVT cells their RVT twins on the extracted wires first (the
# grade's third base, flow/top_recovery.tcl); the wires stay
if {[llength [info procs recover_routed_lvt]]} {
  recover_routed_lvt $to
}

# Pins, cells and places of each net, to find the nets that the repair changes
proc net_layout {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_layout $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Ends under the margin count as misses while the repair runs, since the hold
# uncertainty is raised by the margin, and the repair's own margin just under zero
# leaves every other end as it is. The margin covers the flat hierarchy's floor
# and its earlier reference for the port budgets, and this extraction's difference
# from sign-off's.
global_route -start_incremental

# A configuration may even out the slices' clocks once more on the extracted wires before
# the repair (the grade's second base, flow/slice_clock_align.tcl); its edits are routed
# with the repair's
if {[llength [info procs align_slice_clocks]]} {
  align_slice_clocks extracted $to
}
set_clock_uncertainty -hold [expr {$HOLD_UNCERTAINTY + $HOLD_MARGIN_ECO}] [all_clocks]
repair_timing -hold -hold_margin -0.001
set_clock_uncertainty -hold $HOLD_UNCERTAINTY [all_clocks]

# and may then take out hold buffers that paths short of setup in the functional mode no
# longer need (the third base); the wires are estimated in the same way as the repair's
if {[llength [info procs recover_hold_buffers]]} {
  recover_hold_buffers $to
}

# New buffers go a few rows from the pin that they drive toward the middle of the
# die: the rows under the ports are full of port and hold buffers, and the router
# found no way into a buffer put there. Only the new and resized cells are then
# legalized, so that the wires of the others stay valid.
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set shift [expr {round($ECO_BUFFER_OFFSET * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          $inst setLocation $x [expr {$y > $middle_y ? $y - $shift : $y + $shift}]
          break
        }
      }
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The router takes the new and changed nets again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_layout $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "hold repair on the routed design: $rerouted nets to route again"
global_route -end_incremental
check_placement

# Where the router cannot reach a pin past the wires that it kept, every net of the
# cells around the fault is taken up and routed again, for a few rounds
proc route_faults {report} {
  set faults {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      lappend faults [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $faults
}

proc nets_around {faults reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set nets [dict create]
  foreach fault $faults {
    lassign [lmap value $fault {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach
          || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

set drc_report $results_dir/${to}_drc.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER -output_drc $drc_report -verbose 1
for {set round 1} {$round <= $ECO_ROUTE_ROUNDS} {incr round} {
  set faults [route_faults $drc_report]
  if {[llength $faults] == 0} {
    break
  }
  set nets [nets_around $faults $ECO_ROUTE_REACH]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route round $round: [llength $faults] faults left, [llength $nets] nets around them routed again"
  detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER -output_drc $drc_report -verbose 1
}
set faults [route_faults $drc_report]
if {[llength $faults] > 0} {
  error "[llength $faults] routing faults left after the hold repair; see $drc_report"
}
check_antennas
write_db $results_dir/$to.odb
write_def $results_dir/$to.def

# Timing after the repair, extracted again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/$to.spef
read_routed_parasitics $results_dir/$to.spef
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# The ends short of setup, for that recovery in the next stage
if {[llength [info procs write_short_ends]]} {
  write_short_ends $to
}
