# The top's LEF abstract read back in the router against the final DEF: size, pins and
# their shapes, supply pins and obstructions

source flow/libraries.tcl
set result [open $::env(RESULT).part w]
set problems {}

proc note {line} {
  global result
  puts $line
  puts $result $line
}

proc problem {text} {
  global problems
  if {[llength $problems] < 20} {
    puts "FAIL $text"
  }
  lappend problems $text
}

read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $::env(MACRO_LEFS)] {
  read_lef -library $lef
}
read_lef -library $::env(LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  error "$::env(LEF) has no macro [$block getName]"
}
set die [$block getDieArea]
note "abstract [$master getName]: [$master getWidth] x [$master getHeight] dbu, class [$master getType]"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  problem "size [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

# Every pin of the DEF with its direction, use and shapes, and nothing else
proc box_list {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

set layers {}
set supply_shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    problem "pin $name is missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    problem "pin $name is [$mterm getIoType] [$mterm getSigType], the DEF's [$bterm getIoType] [$bterm getSigType]"
  }
  set def_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend def_boxes {*}[$bpin getBoxes]
  }
  set lef_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend lef_boxes {*}[$mpin getGeometry]
  }
  set def_list [box_list $def_boxes]
  if {[box_list $lef_boxes] ne $def_list} {
    problem "pin $name: shapes [box_list $lef_boxes], the DEF's $def_list"
  }
  foreach shape $def_list {
    dict incr layers [lindex $shape 0]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_shapes [llength $def_list]
    foreach shape $def_list {
      if {[lindex $shape 0] ne $::env(BUMP_LAYER)} {
        problem "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
  }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
if {$extra != 0} {
  problem "the abstract has $extra pins more than the DEF"
}
note "pins: [llength [$master getMTerms]], shapes by layer: $layers; supply shapes on $::env(BUMP_LAYER): $supply_shapes"
if {$supply_shapes == 0} {
  problem "no supply pins"
}

# Obstructions: each signal layer over the whole die, and none over a supply pin
set blocked {}
set overlaps 0
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend blocked $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $::env(SIGNAL_LAYERS) {
  set whole 0
  if {[dict exists $blocked $layer]} {
    foreach box [dict get $blocked $layer] {
      if {$box eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    problem "$layer is not blocked over the die"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::env(SIGNAL_LAYERS) && [dict exists $blocked $layer]} {
        foreach obstruction [dict get $blocked $layer] {
          lassign $obstruction x0 y0 x1 y1
          if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            incr overlaps
          }
        }
      }
    }
  }
}
if {$overlaps > 0} {
  problem "$overlaps obstructions cover pins above the signal layers"
}
set counts {}
dict for {layer boxes} $blocked {
  lappend counts "$layer [llength $boxes]"
}
note "obstructions by layer: [join $counts {, }]"

foreach text $problems {
  puts $result "FAIL $text"
}
note "[llength $problems] faults"
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
