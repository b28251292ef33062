# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump columns and rows, centred on the die
set bump_columns [expr {int($die_width / $BUMP_PITCH)}]
set bump_rows [expr {int($die_height / $BUMP_PITCH)}]
set first_bump_x [expr {($die_width - ($bump_columns - 1) * $BUMP_PITCH) / 2.0}]
set first_bump_y [expr {($die_height - ($bump_rows - 1) * $BUMP_PITCH) / 2.0}]

# M7 phase. Most pieces of the slices' M6 supply pins reach across several M7
# pairs, but west of the SRAM rows they are short stubs between the slice's
# ring and its core. One pair is centred on the stubs, with its edges midway
# between M7 tracks, since a pair beside them leaves them joined only through
# the slice's ring.
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_pitch [expr {round($PDN_M7_PITCH * $dbu)}]
set m7_pair [expr {round((2 * $PDN_M7_WIDTH + $PDN_M7_SPACING) * $dbu)}]
set core_lx [[$block getCoreArea] xMin]
set stub_lx $core_lx
set stub_ux [[$block getCoreArea] xMax]
foreach name [instances_of $SLICE_MASTER] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set box [lindex $shape 1]
      if {[$box dx] < $m7_pitch} {
        set stub_lx [expr {max($stub_lx, [$box xMin])}]
        set stub_ux [expr {min($stub_ux, [$box xMax])}]
      }
    }
  }
}
if {$stub_ux - $stub_lx < $m7_pair} {
  error [format "the slices' supply stubs share %.3f um in x, less than an M7 pair (%.3f um)" \
    [expr {($stub_ux - $stub_lx) / double($dbu)}] [expr {$m7_pair / double($dbu)}]]
}
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set pair_lx [expr {($stub_lx + $stub_ux - $m7_pair) / 2.0}]
set pair_lx [expr {$track_origin + (round(($pair_lx - $track_origin) / $track_step - 0.5) + 0.5) * $track_step}]
set m7_offset [expr {fmod($pair_lx + $PDN_M7_WIDTH * $dbu / 2.0 - $core_lx, $m7_pitch) / $dbu}]
puts [format "M7 pair at %.3f to %.3f um over the slices' supply stubs at %.3f to %.3f um (offset %.3f um)" \
  [expr {$pair_lx / $dbu}] [expr {($pair_lx + $m7_pair) / $dbu}] \
  [expr {$stub_lx / double($dbu)}] [expr {$stub_ux / double($dbu)}] $m7_offset]

# Rails and M5/M6 straps where the top has rows, M7 over everything. M8 and
# M9 carry nothing else, so they are nearly filled with straps: each bump
# feeds several M9 straps of its net, and the M8 straps spread the current
# across the die. VDD leads on M7, so that over the slices' stubs each strap
# lies above its own net's ring (VDD is the outer one). With VSS leading, its
# strap overlapped the end of the slice's VSS ring by 4 nm, too little for a via.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
  -pitch $PDN_M7_PITCH -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing $PDN_M8_SPACING \
  -pitch $PDN_M8_PITCH -offset $PDN_M8_OFFSET
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -spacing $PDN_M9_SPACING \
  -pitch $PDN_M9_PITCH -offset $PDN_M9_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $PDN_CUT_PITCH_M7_M8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_CUT_PITCH_M8_M9

# Slices: their M6 straps and ring are pins, joined from the M7 straps above
define_pdn_grid -name slices -macro -cells $SLICE_MASTER -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $PDN_CUT_PITCH_M6_M7

# Mask SRAMs: M4 supply pins under the M5 straps
define_pdn_grid -name mask_srams -macro -cells $MASK_SRAM_MASTER -voltage_domains CORE -halo $MACRO_HALO
add_pdn_connect -grid mask_srams -layers {M4 M5}

# The slices' M6 data pins face the port strips beside them, so the top's M6
# straps stop a halo short of a slice's sides: obstructions hold them off
# while the grid is built.
set m6 [[[ord::get_db] getTech] findLayer M6]
set halo [expr {round($MACRO_HALO * $dbu)}]
set strip_obstructions {}
foreach name [instances_of $SLICE_MASTER] {
  set box [[$block findInst $name] getBBox]
  lappend strip_obstructions \
    [odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] \
    [odb::dbObstruction_create $block $m6 [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
}

pdngen

foreach obstruction $strip_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Every shape of the slices' supply pins has a via of its net from above
set unjoined 0
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
        lappend centres [[$via getBottomLayer] getName] {*}[$wire getViaXY]
      }
    }
  }
  foreach name [instances_of $SLICE_MASTER] {
    foreach shape [[[$block findInst $name] findITerm $net_name] getGeometries] {
      lassign $shape layer box
      set layer [$layer getName]
      set joined 0
      foreach {bottom x y} $centres {
        if {$bottom eq $layer && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        puts [format "no via on %s %s %s at (%.3f %.3f) - (%.3f %.3f)" $name $net_name $layer \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr unjoined
      }
    }
  }
}
if {$unjoined} {
  error "$unjoined shapes of the slices' supply pins have no via from the top's grid"
}

# Supply ports
set bump_layer [[[ord::get_db] getTech] findLayer $BUMP_LAYER]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
}

# Each bump is a pad of BUMP_PAD over the M9 straps of its net, and is a
# supply pin on each of them
set half_pad [expr {round($BUMP_PAD / 2.0 * $dbu)}]
set bumps 0
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {round(($first_bump_x + $column * $BUMP_PITCH) * $dbu)}]
    set y [expr {round(($first_bump_y + $row * $BUMP_PITCH) * $dbu)}]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {![$wire isVia] && [$wire getTechLayer] eq $bump_layer
            && abs($centre - $x) < $half_pad && [$wire yMin] <= $y - $half_pad && [$wire yMax] >= $y + $half_pad} {
          set pin [odb::dbBPin_create [$block findBTerm $net_name]]
          odb::dbBox_create $pin $bump_layer [$wire xMin] [expr {$y - $half_pad}] [$wire xMax] [expr {$y + $half_pad}]
          $pin setPlacementStatus FIRM
          incr straps
        }
      }
    }
    if {$straps == 0} {
      error "no $net_name strap on $BUMP_LAYER under the bump at [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    incr bumps
  }
}
puts "bumps: $bumps, $bump_columns columns by $bump_rows rows at $BUMP_PITCH um"
