# LVT recovery and hold repair on the routed slice, on its extracted wires (sourced by the
# settings of the grade's second slice base; the route stage calls it after detailed
# routing). Only the nets whose pins changed lose their wires and are routed again.

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc repair_routed_hold {} {
  global results ROUTED_HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  set block [ord::get_db_block]

  # Extracted wires; the constraints' loads count once the SPEF is read after them
  set spef $results/4_route_extracted.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_flow_constraints
  read_spef $spef
  report_timing_summary "routed, before its hold repair"

  # LVT cells that the repairs after the tree stage left take their RVT twins where the
  # extracted wires leave the slack given; the twins share the footprint and pins, so the
  # wires stay
  if {[info exists ::ROUTED_LVT_SLACK_PS]} {
    recover_lvt $::ROUTED_LVT_SLACK_PS
    report_timing_summary "routed, LVT recovered"
  }

  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set names [cell_names]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN

  # New cells find places around the cells that stay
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
  global_connect

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "hold repair on the routed slice: $rerouted nets to route again"
  global_route -end_incremental
  check_placement
  detailed_route -output_drc $results/route_eco_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  set report [open $results/route_eco_drc.rpt]
  set violations [regexp -all -line {bbox = } [read $report]]
  close $report
  if {$violations > 0} {
    error "$violations router violations after the hold repair on the routed slice"
  }
  report_hold_cells $names hold_cells_routed.txt
}
