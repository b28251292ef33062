# Slice floorplan: die, SRAM columns, taps, pins, scan flops and power grid

source [file join [file dirname [info script]] slice_setup.tcl]
source $flow_dir/pins.tcl
source $flow_dir/macros.tcl

read_views slow
read_verilog $::env(NETLIST)
link_design $DESIGN
read_flow_constraints
set_dont_use $DONT_USE_CELLS

# Scan flops go in first, so that the utilization counts the area they take
source $flow_dir/scan_swap.tcl

# Cell and macro area of the netlist, scan flops in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
set srams [instances_of $SRAM_MASTER]
if {[llength $srams] != 2 * $SRAM_COLUMNS} {
  error "expected [expr {2 * $SRAM_COLUMNS}] $SRAM_MASTER instances, found [llength $srams]"
}
lassign [site_size $PLACE_SITE] site_width row_height
lassign [master_size $SRAM_MASTER] sram_width sram_height

# Fixed outline: the core is the die less the ring margin, in whole sites and
# rows, and tall enough for the two SRAMs of a column and the gap between them
lassign $DIE_SIZE die_width die_height
set core_width [expr {$die_width - 2 * $CORE_SPACE}]
set core_height [expr {$die_height - 2 * $CORE_SPACE}]
foreach {length step what} [list $core_width $site_width sites $core_height $row_height rows] {
  set count [expr {$length / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error [format "core of %.3f x %.3f um is not a whole number of %s (%.4f)" $core_width $core_height $what $count]
  }
}
if {$core_height < 2 * $sram_height + $SRAM_STACK_GAP} {
  error [format "core height %.3f um holds no column of two %s and their gap" $core_height $SRAM_MASTER]
}

# The netlist must fill the fixed core to within the utilization band
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]
puts [format "utilization %.2f%% of the core in cells and macros, band %s%% to %s%%" \
  $utilization {*}$CORE_UTILIZATION_BAND]
lassign $CORE_UTILIZATION_BAND lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  error [format "utilization %.2f%% is outside %s%% to %s%%: the netlist no longer fits the fixed die of %.3f x %.3f um" \
    $utilization $lowest $highest $die_width $die_height]
}

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_SPACE $CORE_SPACE [expr {$CORE_SPACE + $core_width}] [expr {$CORE_SPACE + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM columns
set core_lx $CORE_SPACE
set core_ly $CORE_SPACE
set core_uy [expr {$CORE_SPACE + $core_height}]
set west_half [expr {$core_width / 2.0}]
set channel [expr {max($SRAM_CHANNEL_MIN, ($west_half - $SRAM_COLUMNS * $sram_width) / $SRAM_COLUMNS)}]

set column_x {}
for {set column 0} {$column < $SRAM_COLUMNS} {incr column} {
  set x [expr {$core_lx + $channel + $column * ($sram_width + $channel)}]
  set x [expr {round($x / $site_width) * $site_width}]
  lappend column_x $x
  set north [lindex $srams [expr {2 * $column}]]
  set south [lindex $srams [expr {2 * $column + 1}]]
  place_macro -macro_name $north -location [list $x [expr {$core_uy - $sram_height}]] \
    -orientation $SRAM_NORTH_ORIENT -exact
  place_macro -macro_name $south -location [list $x $core_ly] \
    -orientation $SRAM_SOUTH_ORIENT -exact
  align_to_m4 $north down
  align_to_m4 $south up
  foreach name [list $north $south] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# Channels: the placer keeps logic out, repair may still put buffers there
set gap_ly [expr {$core_ly + $sram_height}]
set gap_uy [expr {$core_uy - $sram_height}]
for {set column 0} {$column < $SRAM_COLUMNS} {incr column} {
  set x_east [lindex $column_x $column]
  if {$column == 0} {
    set x_west $core_lx
  } else {
    set x_west [expr {[lindex $column_x [expr {$column - 1}]] + $sram_width + $MACRO_HALO}]
  }
  set x_east [expr {$x_east - $MACRO_HALO}]
  foreach band [list [list $core_ly $gap_ly] [list $gap_uy $core_uy]] {
    lassign $band y_low y_high
    create_blockage -region [list $x_west $y_low $x_east $y_high] -soft
  }
}

# Taps, after the rows are cut around the macros
tapcell -distance $TAP_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO \
  -halo_width_y $MACRO_HALO

# Pins
set middle [expr {($gap_ly + $gap_uy) / 2.0}]

set half_bits [expr {[llength [bus_ports [lindex $PIN_WEST_BUSES 0]]] / 2}]
set all_bits [expr {2 * $half_bits}]
foreach {edge buses layers} [list west $PIN_WEST_BUSES $PIN_WEST_LAYERS east $PIN_EAST_BUSES $PIN_EAST_LAYERS] {
  place_edge_pins $edge [interleave $buses [expr {$all_bits - 1}] $half_bits] $layers $core_ly $middle
  place_edge_pins $edge [interleave $buses 0 [expr {$half_bits - 1}]] $layers $middle $core_uy
}

set core_ux [expr {$core_lx + $core_width}]
set north_split [expr {[lindex $column_x end] + $sram_width + $MACRO_HALO}]
foreach {group from to} [list $PIN_NORTH_OVER_SRAMS $core_lx $north_split $PIN_NORTH_EAST $north_split $core_ux] {
  set ports {}
  foreach base $group {
    set ports [concat $ports [bus_ports $base]]
  }
  place_edge_pins north $ports $PIN_NORTH_LAYERS $from $to
}

check_pins_placed

# Spare cells, in a configuration that has them
if {[info exists SPARE_CELLS]} {
  source $flow_dir/spare_cells.tcl
}

# Power grid
source $flow_dir/slice_pdn.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
