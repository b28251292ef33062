# ECO 1 on the released top: the patch's cones into the routed database, routed again

# Only the new cells are placed, with every cell of the release locked, and only the nets
# whose pins changed are routed again. Hold repair, fill and the final views follow in the
# release's own stages.

source [file join [file dirname [info script]] top_setup.tcl]

read_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $DONT_USE_CELLS
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# The fill goes first, so the new cells find free sites; the finish stage puts it back
remove_fillers
global_route -start_incremental

# Edits of the generated patch
set added {}
set flops {}
set touched [dict create]

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_cell {name master} {
  global block db added
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cell $name of $master not created"
  }
  lappend added $cell
}

# A flop of the patch becomes its scan twin, as the release's scan swap makes them
proc eco_flop {name master reference} {
  global SCAN_FLOP_MAP flops
  if {![dict exists $SCAN_FLOP_MAP $master]} {
    error "flop $name: $master has no scan twin"
  }
  eco_cell $name [dict get $SCAN_FLOP_MAP $master]
  lappend flops [list $name $reference]
}

proc eco_connect {inst_name pin net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco_connect $inst_name $pin $net_name: no such cell or net"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}

# Cells of the old cones whose outputs now drive nothing are removed, until none is left
set removed {}
proc eco_sweep {names} {
  global block touched removed
  set again 1
  while {$again} {
    set again 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
      set again 1
    }
  }
}

source $::env(ECO_EDITS)
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets changed"
foreach name $removed {
  puts "  removed $name"
}

# Each new cell starts at the middle of the placed cells on its nets, new cells following
# the old ones over a few rounds
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set places [dict create]
foreach cell $added {
  dict set places [$cell getName] {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach cell $added {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$cell getName]} {
          continue
        }
        if {[dict exists $places $name]} {
          set point [dict get $places $name]
        } else {
          set point [pin_point $other]
        }
        if {[llength $point] == 2} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$cell getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach cell $added {
  set point [dict get $places [$cell getName]]
  if {[llength $point] != 2} {
    error "new cell [$cell getName] has no placed neighbour"
  }
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
}

# A new flop takes the clock of the leaf buffer nearest to it on the tree of a register
# that shares its clock in the patch, and the scan enable of the scan flop on that leaf
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {inst point} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0])
                + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
}

proc tree_flops {reference} {
  global block
  set source [clock_source [[[$block findInst $reference] findITerm CLK] getNet]]
  set members {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$inst findITerm SI] ne "NULL" && [$clock getNet] ne "NULL"
        && [clock_source [$clock getNet]] eq $source} {
      lappend members $inst
    }
  }
  return $members
}

foreach entry $flops {
  lassign $entry name reference
  set flop [$block findInst $name]
  set point [dict get $places $name]
  set best {}
  foreach inst [tree_flops $reference] {
    if {[$inst getName] eq $name} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set length [distance [driver_of $leaf] $point]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $leaf $inst]
    }
  }
  if {$best eq ""} {
    error "flop $name: no leaf on the clock tree of $reference"
  }
  lassign $best length leaf neighbour
  set enable [[$neighbour findITerm SE] getNet]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $enable
  dict set touched [$leaf getName] 1
  dict set touched [$enable getName] 1
  puts [format "flop %s: clock from %s, %.1f um away; scan enable as %s" $name \
    [[driver_of $leaf] getName] [expr {$length / double($dbu)}] [$neighbour getName]]
}

# Only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A new flop goes on the chain of the nearest scan flop of its tree, just ahead of it.
# The chain definition of the finish stage then counts it.
foreach entry $flops {
  lassign $entry name reference
  set flop [$block findInst $name]
  set box [$flop getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best {}
  foreach inst [tree_flops $reference] {
    if {[$inst getName] eq $name || [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
    set length [distance $inst $point]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $inst]
    }
  }
  if {$best eq ""} {
    error "flop $name: no chain on the clock tree of $reference"
  }
  lassign $best length next
  set scan_in [[$next findITerm SI] getNet]
  set scan_out [[$flop findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$next findITerm SI] connect $scan_out
  dict set touched [$scan_in getName] 1
  dict set touched [$scan_out getName] 1
  puts [format "flop %s: on the chain ahead of %s, %.1f um away" $name [$next getName] [expr {$length / double($dbu)}]]
}

# No cell of the release may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {[list {*}[$inst getLocation]] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
      puts "moved or changed: $name"
      incr moved
    }
  }
}
if {$moved > 0} {
  error "$moved cells of the release moved or changed"
}
check_placement

# The nets whose pins changed are routed again
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "patch: $rerouted nets to route again"
global_route -end_incremental

# Where the router can't close a new wire past those it kept, the nets at each fault are
# taken up and routed again, then every net of the cells around the faults that remain,
# for a few rounds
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

# The nets that the report names at each fault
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

proc destroy_named {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc destroy_around {faults reach} {
  global block dbu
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
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

set drc_report $results_dir/5_route_drc.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER -output_drc $drc_report -verbose 1
for {set round 1} {$round <= $ECO_ROUTE_ROUNDS} {incr round} {
  set faults [route_faults $drc_report]
  if {[llength $faults] == 0} {
    break
  }
  if {$round == 1} {
    set count [destroy_named [fault_nets $drc_report]]
    puts "route round $round: [llength $faults] faults left, the $count nets at them routed again"
  } else {
    set count [destroy_around $faults $ECO_ROUTE_REACH]
    puts "route round $round: [llength $faults] faults left, $count nets around them routed again"
  }
  detailed_route -bottom_routing_layer M1 -top_routing_layer $MAX_ROUTING_LAYER -output_drc $drc_report -verbose 1
}
set faults [route_faults $drc_report]
if {[llength $faults] > 0} {
  error "[llength $faults] routing faults left after the patch; see $drc_report"
}

# The kit's technology LEF has no antenna rules, so the repair has nothing to do and
# the check reports it
repair_antennas
check_antennas
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
