# SLVT recovery of the 1.0 GHz grade's second top base (sourced by its settings): every SLVT
# cell that synthesis left takes its LVT twin where the worst setup slack at SS through it
# stays at VT_RECOVERY_SLACK_PS or more once swapped. The settings keep SLVT out of every
# repair, so the cells that stay are those that their paths need.

proc recover_vt {} {
  global VT_RECOVERY_SLACK_PS
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> stem] || [string match FILLER* $name] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      incr kept
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $twin
    set slack [worst_cell_slack [$inst getName]]
    if {$slack < $VT_RECOVERY_SLACK_PS} {
      $inst swapMaster $old
      incr kept
    } else {
      incr swapped
    }
  }
  puts "SLVT recovery: $swapped cells to LVT, $kept kept"

  # A configuration that names a slack for it swaps LVT for RVT too (the grade's second
  # slice base)
  if {[info exists ::VT_RECOVERY_LVT_SLACK_PS]} {
    recover_lvt $::VT_RECOVERY_LVT_SLACK_PS
  }
}

# Every LVT cell outside the clock tree and the spare clusters takes its RVT twin where the
# worst setup slack at SS through it stays at the slack given (ps) once swapped
proc recover_lvt {slack_limit} {
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set inst_name [$inst getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem] || [string match FILLER* $name] || [string match TAP* $name]
        || [string match ICG* $name] || [$inst isDoNotTouch] || [string match spare_* $inst_name]
        || [string match clkbuf* $inst_name] || [string match clkload* $inst_name] || [drives_clock $inst]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
    if {$twin eq "NULL"} {
      incr kept
      continue
    }
    set old [$inst getMaster]
    $inst swapMaster $twin
    if {[worst_cell_slack $inst_name] < $slack_limit} {
      $inst swapMaster $old
      incr kept
    } else {
      incr swapped
    }
  }
  puts "LVT recovery: $swapped cells to RVT, $kept kept"
}

# Whether a cell drives a clock net, such as the top's trim of each slice's branch
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Worst setup slack (ps) at the cell's pins
proc worst_cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
