# SRAM clock pins and the register clock tree

# Takes the clock pins of every instance of a macro off their net; returns
# them as {instance pin} pairs
proc detach_clock_pins {master_name} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  foreach pair $pins {
    lassign $pair name pin
    [[$block findInst $name] findITerm $pin] disconnect
  }
  puts "clock pins of [llength $pins] $master_name pins taken off the tree"
  return $pins
}

# Driver instance of a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Whether a clock cell is, or hangs below, an integrated clock gate. A macro
# must not take its clock from a gated branch.
proc behind_clock_gate {inst} {
  for {set step 0} {$step < 64 && $inst ne "NULL"} {incr step} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    set inst [net_driver $net]
  }
  return 0
}

# Hangs each macro's clock pins on the register tree through a buffer of
# its own beside them. The buffer is driven from the net that feeds the
# leaf buffer nearest the macro (level 1), or from the net that many
# buffers above the leaves, so the macro is clocked with its registers, or
# one tree stage ahead of them for each level above 1.
proc hang_on_register_tree {pins buffer_master level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]

  # Leaf buffers: the drivers of register clock pins
  set leaves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$clock_pin getNet]]
    if {$driver ne "NULL" && ![behind_clock_gate $driver]} {
      lappend leaves $driver
    }
  }
  set leaves [lsort -unique $leaves]
  if {[llength $leaves] == 0} {
    error "no register clock tree to hang the macro clock pins on"
  }

  set macros [dict create]
  foreach pair $pins {
    lassign $pair name pin
    dict lappend macros $name $pin
  }
  set index 0
  dict for {name macro_pins} $macros {
    set inst [$block findInst $name]
    lassign [[$inst findITerm [lindex $macro_pins 0]] getAvgXY] ok x y
    set nearest ""
    set nearest_distance Inf
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }

    # Climb from the leaf buffer's input net
    set net ""
    set driver $nearest
    for {set step 0} {$step < $level} {incr step} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
    }

    # Buffer just east of the macro's clock pins, in its channel
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set macro_net [odb::dbNet_create $block "clknet_macro_$index"]
    $macro_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $macro_net
      }
    }
    foreach pin $macro_pins {
      [$inst findITerm $pin] connect $macro_net
    }
    set box [$inst getBBox]
    set buffer_x [expr {[$box xMax] + round(1.5 * $dbu)}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s, %.1f um from the nearest leaf buffer" $name \
      [$buffer getName] [$net getName] [expr {$nearest_distance / double($dbu)}]]
    incr index
  }
}
