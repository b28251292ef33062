# LEF abstract of the finished top for the chip

source [file join [file dirname [info script]] top_setup.tcl]

read_views slow
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# Signal layers and the supply mesh above them
set SIGNAL_LAYERS {M1 M2 M3 M4 M5 M6 M7}
set MESH_LAYERS {M8 M9}

set lef [open $::env(OUT).part w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $DESIGN"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $DESIGN 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# Pins, the bumps' supply pins included, as the final database has them
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $lef "      LAYER $layer ;"
      puts $lef "        [rect $box]"
      dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# Obstructions
# The layout's wires, grid and the slices' own obstructions fill M1 to M7 over the
# whole die, so each is blocked over it. M8 and M9 hold nothing but the supply
# straps, which are blocked as they are drawn, except where a bump's pad makes
# them a supply pin.
puts $lef "  OBS"
foreach layer $SIGNAL_LAYERS {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect $die]"
}

proc strap_boxes {layer_name} {
  global block
  set boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

# A strap loses the stretches that pins of its own width cover
proc uncovered {strap pins} {
  lassign $strap x0 y0 x1 y1
  set cuts {}
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$px0 == $x0 && $px1 == $x1 && $py0 < $y1 && $py1 > $y0} {
      lappend cuts [list [expr {max($py0, $y0)}] [expr {min($py1, $y1)}]]
    }
  }
  set pieces {}
  set from $y0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $from} {
      lappend pieces [list $x0 $from $x1 $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $y1} {
    lappend pieces [list $x0 $from $x1 $y1]
  }
  return $pieces
}

foreach layer $MESH_LAYERS {
  set pins [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
  set pieces {}
  foreach strap [strap_boxes $layer] {
    lappend pieces {*}[uncovered $strap $pins]
  }
  if {[llength $pieces] == 0} {
    error "no supply straps on $layer"
  }
  puts $lef "    LAYER $layer ;"
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
  }
  puts "obstructions on $layer: [llength $pieces] strap pieces"
}
puts $lef "  END"
puts $lef "END $DESIGN\n\nEND LIBRARY"
close $lef
file rename -force $::env(OUT).part $::env(OUT)

puts "abstract: [um [$die dx]] x [um [$die dy]] um, [llength [$block getBTerms]] pins"
