# Recovery on the routed top of the grade's third base (sourced by its settings): LVT cells
# before the functional mode's routed hold repair, surplus hold buffers after the shift
# mode's, on the extracted wires

# LVT cells that the repairs left take their RVT twins where the extracted wires leave
# ROUTED_LVT_SLACK_PS of setup at SS through them (flow/vt_recovery.tcl). The twins share
# footprint and pins, so the wires stay.
# A configuration that sets ROUTED_POWER_RECOVERY_SETUP_PS then gives cells smaller sizes of
# the same Vt where setup at SS keeps that much slack, and one that sets ROUTED_SETUP_REPAIR_PS
# repairs setup to that margin on the extracted wires, within each cell's Vt; the hold repair
# that follows routes the changed cells with its own.
proc recover_routed_lvt {stage} {
  if {$stage ne $::HOLD_RECOVERY_FUNC_STAGE} {
    return
  }
  recover_lvt $::ROUTED_LVT_SLACK_PS
  report_worst_slack -max -digits 1
  if {[info exists ::ROUTED_POWER_RECOVERY_SETUP_PS]} {
    repair_timing -recover_power 100 -setup_margin $::ROUTED_POWER_RECOVERY_SETUP_PS -skip_vt_swap
    report_worst_slack -max -digits 1
  }
  if {[info exists ::ROUTED_SETUP_REPAIR_PS]} {
    repair_timing -setup -setup_margin $::ROUTED_SETUP_REPAIR_PS -skip_vt_swap
    report_worst_slack -max -digits 1
  }
}

# The functional stage's routed register ends under HOLD_RECOVERY_SETUP_PS of setup at SS,
# with their hold, for the shift stage, which sees only its own mode
proc write_short_ends {stage} {
  if {$stage ne $::HOLD_RECOVERY_FUNC_STAGE} {
    return
  }
  set ends {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::HOLD_RECOVERY_SETUP_PS \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[llength [get_pins -quiet $name]]} {
      lappend ends [list $name [get_property $path slack]]
    }
  }
  set file [open $::env(RESULTS_DIR)/${stage}_short_ends.tsv w]
  foreach end $ends {
    lassign $end name setup
    puts $file [format "%s\t%.2f\t%.2f" $name $setup [get_property [get_pins $name] slack_min]]
  }
  close $file
  puts "short ends: [llength $ends] under $::HOLD_RECOVERY_SETUP_PS ps of setup at SS"

  set file [open $::env(RESULTS_DIR)/${stage}_slice_inputs.tsv w]
  set count 0
  foreach pin [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"] {
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < 1e6} {
      puts $file [format "%s\t%.2f" [get_full_name $pin] $hold]
      incr count
    }
  }
  close $file
  puts "slice inputs: $count with their hold"
}

# The tree stage repairs hold on estimated wires, which read some input paths more than
# 10 ps shorter at FF than the routed wires do, and the routed repairs of both modes add to
# what it left. A hold buffer costs its path about 2.5 times its FF delay at SS. On the
# functional mode's ends under HOLD_RECOVERY_SETUP_PS of setup, the hold buffers on the
# worst hold path are taken out, largest first, and each one left then takes the fastest
# of HOLD_RECOVERY_CELLS, where the hold at that end keeps the routed repair's margin and
# HOLD_RECOVERY_ALLOWANCE_PS in both modes: the shift mode's as timed here, the functional
# mode's as its stage wrote it less the delay taken.
proc recover_hold_buffers {stage} {
  global HOLD_MARGIN_ECO HOLD_RECOVERY_ALLOWANCE_PS HOLD_RECOVERY_CELLS
  if {$stage ne $::HOLD_RECOVERY_SHIFT_STAGE} {
    return
  }
  set margin [expr {$HOLD_MARGIN_ECO + $HOLD_RECOVERY_ALLOWANCE_PS}]
  set file [open $::env(RESULTS_DIR)/${::HOLD_RECOVERY_FUNC_STAGE}_short_ends.tsv]
  set ends {}
  foreach line [split [string trim [read $file]] \n] {
    if {[llength [split $line \t]] != 3} {
      error "hold buffer recovery: unread line '$line'"
    }
    lappend ends [split $line \t]
  }
  close $file

  set removed 0
  set resized 0
  foreach end $ends {
    lassign $end name func_setup func_hold
    set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $name]] 0]
    if {$path eq ""} {
      error "hold buffer recovery: no hold path to $name"
    }
    set buffers {}
    foreach pin [lmap point [get_property $path points] {get_full_name [get_property $point pin]}] {
      if {[regexp {^(hold[0-9]+)/Y$} $pin -> buffer] && [single_load $buffer]} {
        lappend buffers [list $buffer [hold_buffer_delay $buffer]]
      }
    }

    set kept {}
    foreach buffer [lsort -real -decreasing -index 1 $buffers] {
      lassign $buffer buffer delay
      set hold [expr {min($func_hold, [get_property [get_pins $name] slack_min])}]
      if {$hold - $delay >= $margin} {
        set cell [get_property [get_cells $buffer] ref_name]
        remove_single_buffer $buffer
        set func_hold [expr {$func_hold - $delay}]
        incr removed
        puts [format "hold buffer recovery: %s %s (%.1f ps at FF) off %s, setup %.1f ps, hold %.1f ps before" \
          $buffer $cell $delay $name $func_setup $hold]
      } else {
        lappend kept $buffer
      }
    }

    foreach buffer $kept {
      set cell [get_property [get_cells $buffer] ref_name]
      set delay [hold_buffer_delay $buffer]
      set hold [expr {min($func_hold, [get_property [get_pins $name] slack_min])}]
      set best [list $cell $delay]
      foreach candidate $HOLD_RECOVERY_CELLS {
        replace_cell [get_cells $buffer] [get_lib_cells $candidate]
        set faster [hold_buffer_delay $buffer]
        set shift_hold [get_property [get_pins $name] slack_min]
        if {$faster < [lindex $best 1] && min($func_hold - ($delay - $faster), $shift_hold) >= $margin} {
          set best [list $candidate $faster]
        }
      }
      replace_cell [get_cells $buffer] [get_lib_cells [lindex $best 0]]
      if {[lindex $best 0] ne $cell} {
        set saved [expr {$delay - [lindex $best 1]}]
        set func_hold [expr {$func_hold - $saved}]
        incr resized
        puts [format "hold buffer recovery: %s %s to %s (%.1f ps at FF) on %s, setup %.1f ps, hold %.1f ps before" \
          $buffer $cell [lindex $best 0] $saved $name $func_setup $hold]
      }
    }
  }
  puts "hold buffer recovery: $removed removed, $resized resized on [llength $ends] ends"

  if {[info exists ::SHIFT_RECOVERY_SETUP_PS]} {
    recover_shift_inputs $margin
  }
}

# In shift the slices' result inputs are timed from the test clock's far edge to the
# slice's shift clock, and a routed functional hold repair at such an input takes its
# smallest buffer, about 45 ps of hold at FF, where a few ps were missing. On the inputs
# under SHIFT_RECOVERY_SETUP_PS of setup at SS in shift, the port and hold buffers on the
# path each take the first size of HOLD_RECOVERY_CELLS that brings the input to that setup,
# or else the one with the most setup, where the functional hold, as the functional stage
# wrote it less the hold taken here, keeps the margin. The
# hold taken is timed here, before and after each size: the arrivals at FF are the same in
# both modes.
proc recover_shift_inputs {margin} {
  global HOLD_RECOVERY_CELLS
  set file [open $::env(RESULTS_DIR)/${::HOLD_RECOVERY_FUNC_STAGE}_slice_inputs.tsv]
  set func_holds [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength [split $line \t]] != 2} {
      error "shift input recovery: unread line '$line'"
    }
    dict set func_holds {*}[split $line \t]
  }
  close $file

  set inputs {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::SHIFT_RECOVERY_SETUP_PS \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[dict exists $func_holds $name]} {
      set buffers {}
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[regexp {^((input|hold)[0-9]+)/Y$} $pin -> buffer] && [single_load $buffer]} {
          lappend buffers $buffer
        }
      }
      lappend inputs [list $name $buffers]
    }
  }

  set resized 0
  foreach input $inputs {
    lassign $input name buffers
    set pin [get_pins $name]
    set setup_before [get_property $pin slack_max]
    set hold_before [get_property $pin slack_min]
    set func_hold [dict get $func_holds $name]
    foreach buffer $buffers {
      set cell [get_property [get_cells $buffer] ref_name]
      set best [list $cell [get_property $pin slack_max]]
      foreach candidate $HOLD_RECOVERY_CELLS {
        if {[lindex $best 1] >= $::SHIFT_RECOVERY_SETUP_PS} {
          break
        }
        replace_cell [get_cells $buffer] [get_lib_cells $candidate]
        set setup [get_property $pin slack_max]
        set shift_hold [get_property $pin slack_min]
        if {$setup > [lindex $best 1] && $func_hold - ($hold_before - $shift_hold) >= $margin
            && $shift_hold >= $margin} {
          set best [list $candidate $setup]
        }
      }
      replace_cell [get_cells $buffer] [get_lib_cells [lindex $best 0]]
      if {[lindex $best 0] ne $cell} {
        incr resized
      }
    }
    puts [format "shift input recovery: %s setup %.1f to %.1f ps, functional hold %.1f to %.1f ps, %s" \
      $name $setup_before [get_property $pin slack_max] $func_hold \
      [expr {$func_hold - ($hold_before - [get_property $pin slack_min])}] \
      [lmap buffer $buffers {list $buffer [get_property [get_cells $buffer] ref_name]}]]
  }
  puts "shift input recovery: $resized buffers resized on [llength $inputs] inputs"
}

# Whether a buffer drives exactly one pin, so that its delay counts at one end only
proc single_load {buffer} {
  set net [get_nets -of_objects [get_pins $buffer/Y]]
  expr {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1}
}

proc remove_single_buffer {buffer} {
  set count [llength [get_cells *]]
  remove_buffers [get_cells $buffer]
  if {[llength [get_cells *]] != $count - 1} {
    error "hold buffer recovery: removing $buffer took [expr {$count - [llength [get_cells *]]}] cells"
  }
}

# A buffer's larger delay of the two edges on the early paths, which the fast corner sets
proc hold_buffer_delay {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}
}
