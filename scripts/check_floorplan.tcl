# Placed layout and layout settings against the floorplan and scan targets
#
#   LEVEL=prf_slice DEF=build/prf_slice/pnr/2_place.def PLATFORM_DIR=... \
#     openroad -no_init -exit scripts/check_floorplan.tcl
#
# SETTINGS names another settings file than flow/LEVEL.vars.tcl.
# Exits 1 on any miss not listed in signoff/pending, and on a pending row
# whose item passes.

set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0
set checked 0

# Targets of the specification
set TARGET_UTILIZATION(prf_slice) 48.0
set TARGET_TOP_LAYER(prf_slice) M6
set TARGET_TOP_LAYER(prf_top) M7
set TARGET_ASPECT {1.7 2.3}
set TARGET_MAX_CHAIN 800
set TARGET_CHAIN_BALANCE_PCT 5.0
set TARGET_MAX_SLICE_CHANNEL 12.0
set TARGET_PIN_SIDES(prf_slice) {wb_data* west opnd_data* east}
set TARGET_PIN_SIDES(prf_top) {wb_data* west mask_wb_data* west opnd_data* east mask_opnd_data* east}
set TARGET_SRAMS(prf_slice) {fakeregfile_64x64 8 east}
set TARGET_SRAMS(prf_top) {fakeregfile_128x64 2 logic}
set TARGET_SLICE_MASTER prf_slice

# Repair buffers and the scan stitch add to the area that sized the die
set UTILIZATION_GROWTH 6.0

set pending {}
if {[file exists $root/signoff/pending]} {
  set in [open $root/signoff/pending]
  foreach line [split [read $in] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $in
}

proc verdict {item ok figure} {
  global failures checked pending
  incr checked
  set key "floorplan_$item"
  set listed [expr {$key in $pending}]
  if {$ok && $listed} {
    puts "FAIL  $item: $figure (passes, but stands in signoff/pending as $key)"
    incr failures
  } elseif {$ok} {
    puts "pass  $item: $figure"
  } elseif {$listed} {
    puts "open  $item: $figure (pending: $key)"
  } else {
    puts "FAIL  $item: $figure"
    incr failures
  }
}

# Settings and layout
source $root/flow/libraries.tcl
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $root/flow/$level.vars.tcl
}
read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $MACRO_LEFS] {
  read_lef -library $lef
}
if {[catch {read_def $::env(DEF)} message]} {
  puts "FAIL  layout: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# A DEF has no core box, and the rows' outline misses cut rows: the core is
# the die less the flow's margin.
set margin [expr {round($CORE_SPACE * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Routing layers
set top_layer $TARGET_TOP_LAYER($level)
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set low [lsearch $layer_order $MIN_ROUTING_LAYER]
set high [lsearch $layer_order $MAX_ROUTING_LAYER]
verdict routing_layers [expr {$low >= 0 && $low <= $high && $MAX_ROUTING_LAYER eq $top_layer}] \
  "signals $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER, top layer $top_layer"
verdict clock_layers [expr {[lsearch $layer_order $MIN_CLK_ROUTING_LAYER] >= $low
  && [lsearch $layer_order $MIN_CLK_ROUTING_LAYER] <= $high}] "clock from $MIN_CLK_ROUTING_LAYER"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $high} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $MAX_ROUTING_LAYER [lrange $high_pins 0 4]"

# Utilization and shape
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
verdict placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

if {$level eq "prf_slice"} {
  set target $TARGET_UTILIZATION($level)
  verdict utilization_setting [expr {$CORE_UTILIZATION == $target}] "$CORE_UTILIZATION% set, $target% specified"
  verdict utilization [expr {$utilization >= $target - 1.0 && $utilization <= $target + $UTILIZATION_GROWTH}] \
    [format "%.1f%% of the core in cells and macros (%.0f and %.0f um2 over %.1f x %.1f um)" \
      $utilization $cell_area $macro_area $core_width $core_height]
  set aspect [expr {$core_width / $core_height}]
  lassign $TARGET_ASPECT aspect_low aspect_high
  verdict aspect_ratio [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "core %.2f:1 west-east, about 2:1 specified" $aspect]
} else {
  puts [format "note  utilization: %.1f%% of the top's core in cells and macros" $utilization]
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$die xMin]}]] \
    [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}
set wrong_side {}
set pins_by_side [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_side "$name (no pin)"
    continue
  }
  set expected north
  foreach {pattern side} $TARGET_PIN_SIDES($level) {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [pin_side $bterm]
  dict incr pins_by_side $side
  if {$side ne $expected} {
    lappend wrong_side "$name ($side, not $expected)"
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
  "[dict get $pins_by_side west] west, [dict get $pins_by_side east] east, [dict get $pins_by_side north] north,\
 [dict get $pins_by_side south] south; [llength $wrong_side] misplaced [lrange $wrong_side 0 4]"

# Macros: orientation, pin edge, halo
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    return east
  }
  return west
}

set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
lassign $TARGET_SRAMS($level) sram_master sram_count pin_facing
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
verdict sram_count [expr {[llength $srams] == $sram_count}] "[llength $srams] $sram_master, $sram_count specified"
foreach inst $srams {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set upright [expr {$orient in {R0 MX MY R180}}]
  set edge [pin_edge $inst]
  if {$pin_facing eq "logic"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set facing [expr {$centre < $core_centre_x ? "east" : "west"}]
  } else {
    set facing $pin_facing
  }
  verdict "orientation $name" [expr {$upright && $edge eq $facing}] "$orient, pins face $edge, $facing wanted"
}

# No cell inside a halo; channels between columns carry soft blockages
set halo [expr {round($MACRO_HALO * $dbu) - 1}]
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend in_halo [$inst getName]
      break
    }
  }
}
verdict macro_halo [expr {[llength $in_halo] == 0}] "[llength $in_halo] cells within $MACRO_HALO um of an SRAM [lrange $in_halo 0 4]"

if {$level eq "prf_slice"} {
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  set wanted [expr {2 * $SRAM_COLUMNS}]
  verdict channel_blockages [expr {$soft >= $wanted}] "$soft soft blockages, $wanted channels beside the SRAM columns"

  # Supply straps on M6 over an SRAM
  set over {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach sram $srams {
          set box [$sram getBBox]
          if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
              && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
            lappend over "[$net getName] at [um [$wire yMin]] over [$sram getName]"
          }
        }
      }
    }
  }
  verdict m6_over_srams [expr {[llength $over] == 0}] "[llength $over] M6 supply wires over SRAMs [lrange $over 0 2]"
}

# Slices in the top
if {$level eq "prf_top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $TARGET_SLICE_MASTER} {
      lappend slices [list [$inst getName] [[$inst getBBox] yMin] $inst]
    }
  }
  set by_name [lsort -dictionary -index 0 $slices]
  set by_height [lsort -integer -decreasing -index 1 $slices]
  verdict slice_count [expr {[llength $slices] == 4}] "[llength $slices] slices"
  verdict slice_order [expr {[lmap s $by_name {lindex $s 0}] eq [lmap s $by_height {lindex $s 0}]}] \
    "north to south: [lmap s $by_height {lindex $s 0}]"
  set channels {}
  for {set index 1} {$index < [llength $by_height]} {incr index} {
    set upper [[lindex $by_height [expr {$index - 1}] 2] getBBox]
    set lower [[lindex $by_height $index 2] getBBox]
    lappend channels [format %.2f [um [expr {[$upper yMin] - [$lower yMax]}]]]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  verdict slice_channels [expr {$widest <= $TARGET_MAX_SLICE_CHANNEL}] "channels $channels um"
  set highest_slice [[lindex $by_height 0 2] getBBox]
  set above 0
  foreach inst $srams {
    if {[[$inst getBBox] yMin] >= [$highest_slice yMax]} {
      incr above
    }
  }
  verdict mask_srams_north [expr {$above == [llength $srams]}] "$above of [llength $srams] mask SRAMs above the slices"
  set wrong_orient {}
  foreach slice $slices {
    set orient [[lindex $slice 2] getOrient]
    if {$orient ne "R0"} {
      lappend wrong_orient "[lindex $slice 0] $orient"
    }
  }
  verdict slice_orientation [expr {[llength $wrong_orient] == 0}] "[llength $wrong_orient] slices not upright $wrong_orient"

  # Broadcast registers inside their band at the south edge of the top region
  set outside {}
  set members 0
  set group [$block findGroup broadcast]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
      incr members
      lassign [$inst getLocation] x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside [$inst getName]
      }
    }
  }
  verdict broadcast_band [expr {$members > 0 && [llength $outside] == 0}] \
    "$members broadcast registers, [llength $outside] outside their band [lrange $outside 0 2]"

  # Slice pin on a net, or behind a line of at most DEPTH buffers from it
  proc slice_pin_behind {net depth {seen {}}} {
    global TARGET_SLICE_MASTER
    lappend seen [$net getId]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $TARGET_SLICE_MASTER} {
        return $iterm
      }
    }
    if {$depth == 0} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        set next [$other getNet]
        if {[$other getSigType] ni {POWER GROUND} && $next ne "NULL" && [$next getId] ni $seen} {
          set found [slice_pin_behind $next [expr {$depth - 1}] $seen]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
    return ""
  }

  # Result and operand pins level with the slice pins that they join
  set apart {}
  set beside 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match wb_data* $name] && ![string match opnd_data* $name]} {
      continue
    }
    # The slice pin is on the port's net, or behind the port's buffer and any hold
    # buffers that the routed repair put in line with it
    set slice_pin [slice_pin_behind [$bterm getNet] 4]
    if {$slice_pin eq "" || [llength [$bterm getBPins]] == 0} {
      lappend apart "$name (no slice pin)"
      continue
    }
    set port_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_box [$slice_pin getBBox]
    set offset [expr {abs(([$port_box yMin] + [$port_box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2}]
    if {$offset > 1} {
      lappend apart "$name ([um $offset] um off)"
    } else {
      incr beside
    }
  }
  verdict pins_beside_slices [expr {[llength $apart] == 0}] "$beside level with their slice pin, [llength $apart] not [lrange $apart 0 4]"
}

# Scan chains, traced from each scan_in port through SI and QN. A repair may put a chain
# behind a buffer or behind a pair of inverters.
proc output_net {inst} {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      return [$out getNet]
    }
  }
  return NULL
}

proc repeater_outputs {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    set out [output_net $inst]
    if {$out eq "NULL"} {
      continue
    }
    if {[string match BUF* $name]} {
      lappend nets $out
    } elseif {[string match INV* $name]} {
      foreach second [$out getITerms] {
        if {[$second isInputSignal] && [string match INV* [[[$second getInst] getMaster] getName]]} {
          set twice [output_net [$second getInst]]
          if {$twice ne "NULL"} {
            lappend nets $twice
          }
        }
      }
    }
  }
  return $nets
}

proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  foreach out [repeater_outputs $net] {
    set found [next_scan_flop $out]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $port] >= 0} {
    return 1
  }
  foreach out [repeater_outputs $net] {
    if {[reaches_port $out $port]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$level eq "prf_slice"} {
  set lengths {}
  set broken {}
  set seen 0
  for {set chain 0} {$chain < $SCAN_PORTS} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set flop [next_scan_flop $net]
    while {$flop ne "" && $length <= $scan_flops} {
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
      set flop [next_scan_flop $net]
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
      lappend broken $chain
    }
    lappend lengths $length
    incr seen $length
  }
  set full [lrange $lengths 0 end-1]
  set longest [tcl::mathfunc::max {*}$lengths]
  set balance [expr {100.0 * ([tcl::mathfunc::max {*}$full] - [tcl::mathfunc::min {*}$full]) / [tcl::mathfunc::max {*}$full]}]
  verdict scan_chains_closed [expr {[llength $broken] == 0}] "chains not ending on their scan_out: $broken"
  verdict scan_chain_length [expr {$longest <= $TARGET_MAX_CHAIN}] "lengths $lengths, at most $TARGET_MAX_CHAIN"
  verdict scan_chain_balance [expr {$balance <= $TARGET_CHAIN_BALANCE_PCT && [lindex $lengths end] <= [lindex $full 0]}] \
    [format "full chains within %.1f%%, partial chain %d" $balance [lindex $lengths end]]
  verdict scan_flops_stitched [expr {$seen == $scan_flops}] "$seen of $scan_flops scan flops on a chain"
} else {
  puts "note  scan: $scan_flops scan flops in the top; chains are checked once the top is stitched"
}

puts "$checked items checked, $failures failed"
exit [expr {$failures > 0}]
