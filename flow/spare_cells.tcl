# Spare cells: clusters on the free sites of the floorplan, placed and fixed before
# global placement (Physical design, Spare cells)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_dir $::env(RESULTS_DIR)

# Cluster places from the rows, macros and taps of the floorplan
write_def $spare_dir/1_spare_sites.def
set plan_command [list python3 [file join $flow_dir .. scripts spare_plan.py] \
  --def $spare_dir/1_spare_sites.def --lef $TECH_LEF {*}[cell_lefs] {*}$MACRO_LEFS \
  --level $SPARE_LEVEL --out $spare_dir/1_spares.tcl]
dict for {role master} $SPARE_CELLS {
  lappend plan_command --cell $role=$master
}
dict for {region radius} $SPARE_RADIUS {
  lappend plan_command --radius $region=$radius
}
puts [exec {*}$plan_command 2>@1]
set spare_plan {}
source $spare_dir/1_spares.tcl

# Clock of each kind of cluster
proc spare_clock_net {kind} {
  global SPARE_CLOCKS
  set block [ord::get_db_block]
  lassign [dict get $SPARE_CLOCKS $kind] source name
  if {$source eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[[$block findInst $name] findITerm GCLK] getNet]
  }
  if {$net eq "NULL"} {
    error "spare clock $kind: $source $name drives no net"
  }
  return $net
}

set scan_enable [[$block findBTerm $SCAN_ENABLE] getNet]
set spare_area 0.0
set spare_count 0
foreach cluster $spare_plan {
  lassign $cluster name region clock centre_x centre_y cells

  # Tie cells of the cluster, one for each level
  set ties {}
  foreach {role level} {tielo_0 low tiehi_0 high} {
    set master [[ord::get_db] findMaster [dict get $SPARE_CELLS $role]]
    set tie [odb::dbInst_create $block $master spare_${name}_$role]
    set net [odb::dbNet_create $block spare_${name}_$level]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set ties $level $net
  }

  foreach cell $cells {
    lassign $cell role master_name x y orient
    set inst [$block findInst spare_${name}_$role]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${name}_$role]
    }
    $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_count

    # Inputs on the cluster's ties; a flop also takes the scan enable and its clock,
    # and its scan input waits for the chains
    set level low
    foreach pattern $SPARE_TIE_HIGH_ROLES {
      if {[string match $pattern $role]} {
        set level high
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential]} {
        switch $pin {
          D { $iterm connect [dict get $ties low] }
          SE { $iterm connect $scan_enable }
          CLK { $iterm connect [spare_clock_net $clock] }
          SI {}
          default { error "spare flop [$inst getName]: pin $pin not planned" }
        }
      } else {
        $iterm connect [dict get $ties $level]
      }
    }

    # Repair leaves the gates and ties alone. The flops take their scan input, clock
    # buffers and hold buffers later, which a dont-touch would refuse.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
}
puts [format "spare cells: %d clusters, %d cells, %.1f um2" [llength $spare_plan] $spare_count $spare_area]

# The slice's utilization band counts the spare cells with the netlist's
if {[info exists CORE_UTILIZATION_BAND]} {
  set utilization [expr {100.0 * ($cell_area + $macro_area + $spare_area) / ($core_width * $core_height)}]
  puts [format "utilization %.2f%% of the core with the spare cells, band %s%% to %s%%" \
    $utilization {*}$CORE_UTILIZATION_BAND]
  lassign $CORE_UTILIZATION_BAND lowest highest
  if {$utilization < $lowest || $utilization > $highest} {
    error [format "utilization %.2f%% with the spare cells is outside %s%% to %s%%" $utilization $lowest $highest]
  }
}
