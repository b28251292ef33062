# Top floorplan: slices, mask SRAMs, broadcast band, taps, pins, scan flops and power grid

source [file join [file dirname [info script]] top_setup.tcl]

read_views slow
read_verilog $::env(NETLIST)
link_design $DESIGN
read_sdc $::env(SDC)
set_dont_use $DONT_USE_CELLS

source $flow_dir/scan_swap.tcl

# Sizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [instances_of $SLICE_MASTER]
set srams [instances_of $MASK_SRAM_MASTER]
lassign [master_size $SLICE_MASTER] slice_width slice_height
lassign [master_size $MASK_SRAM_MASTER] sram_width sram_height
lassign [master_size $PORT_BUFFER] buffer_width
lassign [master_size $TAP_CELL_NAME] tap_width
lassign [site_size $PLACE_SITE] site_width row_height

# Port strips beside the slices hold one buffer for each data pin of a slice
# edge, next to the pin, outside the slice's halo.
proc strip_width {edge} {
  global slice_height row_height buffer_width tap_width site_width PORT_STRIP_FILL MACRO_HALO
  set per_row [expr {[llength [slice_edge_pins $edge]] / ($slice_height / $row_height)}]
  set rows_part [expr {$per_row * $buffer_width / $PORT_STRIP_FILL + 2 * $tap_width}]
  return [expr {$MACRO_HALO + ceil($rows_part / $site_width) * $site_width}]
}
set west_strip [strip_width west]
set east_strip [strip_width east]

# Fixed outline: the core is the die less the ring margin, in whole sites and rows
lassign $DIE_SIZE die_width die_height
set core_lx $CORE_SPACE
set core_ly $CORE_SPACE
set core_ux [expr {$die_width - $CORE_SPACE}]
set core_uy [expr {$die_height - $CORE_SPACE}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
foreach {length step what} [list $core_width $site_width sites $core_height $row_height rows] {
  set count [expr {$length / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error [format "core of %.3f x %.3f um is not a whole number of %s (%.4f)" $core_width $core_height $what $count]
  }
}

# Slices on the track grid, u_slice0 north; the top region above them. The
# west strip, the slices and the east strip must fit across the core, and the
# top region in the rows above the slices.
set slice_x [expr {ceil(($core_lx + $west_strip) / $SLICE_X_GRID) * $SLICE_X_GRID}]
set slice_pitch [expr {round(($slice_height + $SLICE_CHANNEL) / $SLICE_Y_GRID) * $SLICE_Y_GRID}]
set south_slice_y [expr {ceil($core_ly / $SLICE_Y_GRID) * $SLICE_Y_GRID}]
set top_region_ly [expr {$south_slice_y + ([llength $slices] - 1) * $slice_pitch + $slice_height}]
set east_room [expr {$core_ux - $slice_x - $slice_width}]
set top_room [expr {$core_uy - $top_region_ly}]
if {$east_room < $east_strip - 1e-6} {
  error [format "die width %.3f um leaves %.3f um east of the slices, under the %.3f um port strip" \
    $die_width $east_room $east_strip]
}
if {$top_room < $TOP_REGION_HEIGHT - 1e-6} {
  error [format "die height %.3f um leaves %.3f um above the slices, under the %.3f um top region" \
    $die_height $top_room $TOP_REGION_HEIGHT]
}
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um at a pitch of %.3f um (channel %.3f um)" \
  $die_width $die_height $slice_width $slice_height $slice_pitch [expr {$slice_pitch - $slice_height}]]
puts [format "top region %.3f x %.3f um, port strips %.3f um west and %.3f um east" \
  $core_width $top_room $west_strip $east_room]

# Utilization of the core by the netlist's cells, scan flops in, and its macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization %.2f%% of the core in cells and macros (cells %.1f um2, macros %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices
set index 0
foreach name $slices {
  set y [expr {$south_slice_y + ([llength $slices] - 1 - $index) * $slice_pitch}]
  place_macro -macro_name $name -location [list $slice_x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Mask SRAMs flush with the north edge, pins facing the logic between them.
# Both stand half an M5 pitch off the M5 tracks: with its edge on a track, the
# router left 348 spacing faults at the pins of one of them.
set m5_pitch [expr {[[[[ord::get_db] getTech] findLayer M5] getPitch] / double($dbu)}]
set west_x [expr {(floor(($core_lx + $MASK_SRAM_INSET) / $m5_pitch) + 0.5) * $m5_pitch}]
set east_x [expr {(floor(($core_ux - $MASK_SRAM_INSET - $sram_width) / $m5_pitch) + 0.5) * $m5_pitch}]
foreach name $srams x [list $west_x $east_x] orient {MY R0} {
  place_macro -macro_name $name -location [list $x [expr {$core_uy - $sram_height}]] -orientation $orient -exact
  align_to_m4 $name down
  [$block findInst $name] setPlacementStatus FIRM
}

# Broadcast registers in a band at the south edge of the top region
proc driving_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set band [odb::dbRegion_create $block broadcast]
$band setRegionType INCLUSIVE
odb::dbBox_create $band [expr {round($core_lx * $dbu)}] [expr {round($top_region_ly * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round(($top_region_ly + $BROADCAST_BAND) * $dbu)}]
set broadcast [odb::dbGroup_create $band broadcast]
set members {}
foreach name $slices {
  foreach iterm [[$block findInst $name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $BROADCAST_PINS {
      if {[string match $pattern $pin]} {
        set wanted 1
      }
    }
    if {!$wanted || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [driving_register [$iterm getNet]]
    if {$register ne "" && [lsearch -exact $members $register] < 0} {
      lappend members $register
      $broadcast addInst $register
    }
  }
}
puts "broadcast band: [llength $members] registers"

# Channels between the slices are kept for the repeaters of the slice nets
for {set index 1} {$index < [llength $slices]} {incr index} {
  set upper [[$block findInst [lindex $slices [expr {$index - 1}]]] getBBox]
  set lower [[$block findInst [lindex $slices $index]] getBBox]
  set channel [odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [$lower yMax] \
    [expr {round($core_ux * $dbu)}] [$upper yMin]]
  $channel setSoft
}

# Taps
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO \
  -halo_width_y $MACRO_HALO

# Data pins level with the slice pins that they join, on the same layer
foreach bus $PIN_BESIDE_SLICES {
  foreach port [bus_ports $bus] {
    set net [[$block findBTerm $port] getNet]
    set slice_pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $SLICE_MASTER} {
        set slice_pin $iterm
      }
    }
    if {$slice_pin eq ""} {
      error "$port joins no slice pin"
    }
    set box [$slice_pin getBBox]
    set slice_box [[$slice_pin getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {[$box xMin] - [$slice_box xMin] < [$slice_box xMax] - [$box xMax] ? 0 : $die_width}]
    set layer [[lindex [[lindex [[$slice_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
  }
}

# Mask data at the sides of the top region, the rest north in name order
foreach {edge buses} [list west $PIN_TOP_WEST east $PIN_TOP_EAST] {
  set ports {}
  foreach bus $buses {
    set ports [concat $ports [bus_ports $bus]]
  }
  place_edge_pins $edge $ports $PIN_SIDE_LAYERS [expr {$top_region_ly + $BROADCAST_BAND}] $core_uy
}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend north [$bterm getName]
  }
}
set north [lsort -dictionary $north]

# Ports that serve every slice go above the slices' own pin of that name
set pin_step [expr {($core_ux - $core_lx) / [llength $north]}]
set slice_master [[ord::get_db] findMaster $SLICE_MASTER]
foreach port $PIN_NORTH_OVER_SLICES {
  set box [[$slice_master findMTerm $port] getBBox]
  set x [expr {$slice_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set north [lsearch -all -inline -not -exact $north $port]
  set north [linsert $north [expr {int(($x - $core_lx) / $pin_step)}] $port]
}
place_edge_pins north $north $PIN_NORTH_LAYERS $core_lx $core_ux
check_pins_placed

# Spare cells, in a configuration that has them
if {[info exists SPARE_CELLS]} {
  source $flow_dir/spare_cells.tcl
}

# Power grid
source $flow_dir/top_pdn.tcl

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
