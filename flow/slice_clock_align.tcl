# Slice clock alignment of the 1.0 GHz grade's second top base (sourced by its settings),
# after the tree, on the global routes and on the routed design's extracted wires.
#
# Each slice's registers are brought to the mean clock arrival of the top's core clock
# registers. A slice's register mean is the arrival at its clk pin, midway between early
# and late, plus the slice's own register mean behind that pin at the pin's transition,
# measured on the routed slice (scripts/slice_clock_means.tcl, in the tree views folder
# beside the stage's results). The top's mean is the one that the port budgets count from
# (mean_clock_arrival of the constraints' helper). Both are read at FF, where the
# alignment's tolerance is 4 ps, and at SS, where it is 10 ps.
#
# The step is the size of the slice branch's own buffer (the tree's buffer between the
# slice's stagger gate and its clk pin, which drives that pin alone), a few ps a size.
# Where no size comes within SLICE_ALIGN_AIM_PS of a slice that is early, one delay buffer
# goes in front of the branch buffer and the sizes are tried again. A late slice can only
# be sized: the tree stage's models bring every slice out of the tree early. The trimmed
# cells are kept from later repairs.

# {corner {{transition late early} ...}} from the tree views folder
proc slice_means {} {
  global SLICE_TREE_VIEWS
  set tables {}
  foreach corner {slow fast} {
    set path $SLICE_TREE_VIEWS/means_$corner.txt
    set handle [open $path]
    set rows {}
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 7 || [lindex $line 0] ne $corner} {
        error "$path: unreadable line '$line'"
      }
      lappend rows [list [lindex $line 1] [lindex $line 3] [lindex $line 4]]
    }
    close $handle
    if {[llength $rows] < 2} {
      error "$path: fewer than two transitions"
    }
    dict set tables $corner [lsort -real -index 0 $rows]
  }
  return $tables
}

# The slice's register mean behind its pin, midway between early and late, at a transition
proc slice_internal_mean {tables corner slew} {
  set rows [dict get $tables $corner]
  set low [lindex $rows 0]
  foreach row [lrange $rows 1 end] {
    if {$slew <= [lindex $row 0] || $row eq [lindex $rows end]} {
      lassign $low s0 late0 early0
      lassign $row s1 late1 early1
      set t [expr {($slew - $s0) / double($s1 - $s0)}]
      set late [expr {$late0 + $t * ($late1 - $late0)}]
      set early [expr {$early0 + $t * ($early1 - $early0)}]
      return [expr {($late + $early) / 2.0}]
    }
    set low $row
  }
}

# Early and late arrival of core_clk's rising edge, and the rising transition, at a pin
proc pin_clock {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of core_clk's rising edge at [get_full_name $pin] at $corner: $text"
  }
  with_output_to_variable text [list report_slews -corner $corner -digits 4 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> slew_min slew_max]} {
    error "no transition at [get_full_name $pin] at $corner: $text"
  }
  return [list $early $late $slew_max]
}

proc slice_register_mean {tables slice corner} {
  lassign [pin_clock [get_pins $slice/clk] $corner] early late slew
  return [expr {($early + $late) / 2.0 + [slice_internal_mean $tables $corner $slew]}]
}

proc top_register_mean {corner} {
  set mean [mean_clock_arrival core_clk $corner]
  if {$mean == 0.0} {
    error "no mean clock arrival of core_clk at $corner"
  }
  return $mean
}

# The slice's differences to the top's mean at FF and SS
proc slice_offsets {tables slice top_means} {
  set offsets {}
  foreach corner {fast slow} {
    lappend offsets [expr {[slice_register_mean $tables $slice $corner] - [dict get $top_means $corner]}]
  }
  return $offsets
}

# A candidate's cost: the FF offset from its target, and the SS offset where it passes
# its aim. The targets allow for what routing changes against the stage's wire estimate.
proc offset_cost {offsets wires} {
  global SLICE_ALIGN_SS_AIM_PS SLICE_ALIGN_TARGET
  lassign $offsets fast slow
  lassign $SLICE_ALIGN_TARGET($wires) fast_target slow_target
  return [expr {abs($fast - $fast_target) + max(0.0, abs($slow - $slow_target) - $SLICE_ALIGN_SS_AIM_PS)}]
}

# The slice branch's buffer: the only driver of the slice's clk net, which drives nothing else
proc slice_branch_buffer {slice} {
  set block [ord::get_db_block]
  set net [[[$block findInst $slice] findITerm clk] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$slice/clk is not driven by a buffer of its own"
  }
  return $driver
}

# Parasitics after an edit: estimated again from the placement or the global routes; on
# the routed design the extracted wires stay, and the timer takes the new pins' loads
proc refresh_wires {wires} {
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
}

proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc try_sizes {tables slice buffer top_means wires} {
  global SLICE_ALIGN_SIZES
  set best ""
  set best_cost 0
  foreach size $SLICE_ALIGN_SIZES {
    set master [[ord::get_db] findMaster $size]
    if {$master eq "NULL"} {
      error "no cell $size"
    }
    $buffer swapMaster $master
    refresh_wires $wires
    set offsets [slice_offsets $tables $slice $top_means]
    set cost [offset_cost $offsets $wires]
    puts [format "%s: branch buffer %s, %+.1f ps at FF, %+.1f ps at SS" $slice $size {*}$offsets]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $size $offsets]
      set best_cost $cost
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  refresh_wires $wires
  return [concat $best $best_cost]
}

proc align_slice_clocks {wires {stage ""}} {
  global SLICE_MASTER SLICE_ALIGN_AIM_PS SLICE_ALIGN_DELAY_CELLS SLICE_ALIGN_TARGET SLICE_ALIGN_STEPS SLICE_ALIGN_ECO_STAGE
  if {$wires eq "extracted" && $stage ne $SLICE_ALIGN_ECO_STAGE} {
    return
  }
  set tables [slice_means]
  foreach name [instances_of $SLICE_MASTER] {
    set top_means [dict create fast [top_register_mean fast] slow [top_register_mean slow]]
    set buffer [slice_branch_buffer $name]
    $buffer setDoNotTouch 0
    lassign [slice_offsets $tables $name $top_means] fast slow
    puts [format "%s before the trim: %s, %+.1f ps at FF, %+.1f ps at SS" $name \
      [[$buffer getMaster] getName] $fast $slow]
    lassign [try_sizes $tables $name $buffer $top_means $wires] size offsets cost
    set delays 0

    # A delay buffer in front only where the slice is early and no size comes near enough
    if {$cost > $SLICE_ALIGN_AIM_PS && [lindex $offsets 0] < [lindex $SLICE_ALIGN_TARGET($wires) 0]
        && "delay" in $SLICE_ALIGN_STEPS($wires)} {
      set feed [[$buffer findITerm A] getNet]
      insert_buffer -buffer_cell [lindex $SLICE_ALIGN_DELAY_CELLS 0] -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name ${name}_clock_align -net_name ${name}_clock_align
      set delay_net [[$buffer findITerm A] getNet]
      set delay [branch_driver $delay_net]
      set best ""
      foreach cell $SLICE_ALIGN_DELAY_CELLS {
        $delay swapMaster [[ord::get_db] findMaster $cell]
        refresh_wires $wires
        lassign [try_sizes $tables $name $buffer $top_means $wires] size2 offsets2 cost2
        if {$cost2 < $cost} {
          set best $cell
          lassign [list $size2 $offsets2 $cost2] size offsets cost
        }
      }
      if {$best ne ""} {
        $delay swapMaster [[ord::get_db] findMaster $best]
        $delay setDoNotTouch 1
        set delays 1
      } else {
        # Taken out again: the branch buffer back on the gate's net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
      }
      $buffer swapMaster [[ord::get_db] findMaster $size]
      refresh_wires $wires
    }
    $buffer setDoNotTouch 1
    set offsets [slice_offsets $tables $name $top_means]
    puts [format "%s: aligned with branch buffer %s and %d delay buffers, %+.1f ps at FF, %+.1f ps at SS (top mean %.1f ps at FF, %.1f ps at SS)" \
      $name $size $delays {*}$offsets [dict get $top_means fast] [dict get $top_means slow]]
  }
}
