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
