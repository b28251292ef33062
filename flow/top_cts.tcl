# Top clock tree and timing repair

source [file join [file dirname [info script]] top_setup.tcl]

# A configuration may give the tree builder other models of the slice, whose insertion
# is the slices' register mean (the grade's second base); the other stages read the
# slice's models as released
if {[array exists CTS_MACRO_LIBS]} {
  array set MACRO_LIBS [array get CTS_MACRO_LIBS]
}
read_corners
read_db $results_dir/2_place.odb
read_sdc $::env(SDC)
set_dont_use $DONT_USE_CELLS
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mask SRAM clock pins come off the clock net while the tree is built. The
# tree builder would give them a macro tree of their own, clocked well ahead
# of the registers around them.
set sram_clocks {}
foreach name [instances_of $MASK_SRAM_MASTER] {
  foreach pin $MASK_SRAM_CLOCK_PINS {
    set iterm [[$block findInst $name] findITerm $pin]
    lappend sram_clocks [list $name $pin [$iterm getNet]]
    $iterm disconnect
  }
}

# Tree from the clock port through the five stagger gates and the AXI gate.
# Each slice's clock pin is a sink whose insertion the slice's view gives, so
# its registers are balanced with the top's. CTS_ARGS carries the tree
# builder's own limit on skew, which the tool layer sets. The slew at the
# clock pins is held well under the 60 ps that sign-off allows at TT, because
# routing adds to the estimate.
set_max_transition $CTS_MAX_SLEW -clock_path [all_clocks]
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -apply_ndr none {*}$cts_args

# Clock nets that reach registers, below a net of the tree, through its buffers only
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [concat $leaves [leaf_nets [$output getNet]]]
        }
      }
    } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Each SRAM takes its clock from the tree beside the registers nearest to
# it: its clock pins go on the net that feeds the leaf buffer with the
# nearest driver, behind a buffer of their own of the same cell. On the leaf
# net itself their load (two pins of 25 fF) slowed the registers' edges.
foreach name [instances_of $MASK_SRAM_MASTER] {
  set inst [$block findInst $name]
  set pins {}
  set root ""
  foreach entry $sram_clocks {
    if {[lindex $entry 0] eq $name} {
      lappend pins [$inst findITerm [lindex $entry 1]]
      set root [lindex $entry 2]
    }
  }
  set pin_box [[lindex $pins 0] getBBox]
  set best ""
  set best_distance 0
  foreach leaf [lsort -unique [leaf_nets $root]] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$root getName] for $name"
  }
  set leaf_buffer [$best getInst]
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }
  foreach iterm $pins {
    $iterm connect $feed
  }
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [lmap iterm $pins {get_pins "$name/[[$iterm getMTerm] getName]"}] -location $location \
    -buffer_name [regsub -all {[^A-Za-z0-9]+} $name _]_clock -net_name [regsub -all {[^A-Za-z0-9]+} $name _]_clock]
  puts [format "%s clocked beside %s, %.1f um away" $name [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}

# Port budgets follow the tree once the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

balance_slice_clocks placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree builder moves each slice's stagger gate next to its slice, which
# leaves a long enable net from the ring counter. The enables are constant
# in this mode, so the case analysis is lifted while repair buffers them.
unset_case_analysis [get_ports $CASE_PORTS]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)
estimate_parasitics -placement

# A configuration may swap SLVT cells for slower twins where the slack allows (the
# grade's second base, flow/vt_recovery.tcl)
if {[llength [info procs recover_vt]]} {
  recover_vt
}

# Setup at SS, then hold at FF
repair_timing -setup -setup_margin $SETUP_MARGIN {*}$SETUP_REPAIR_OPTIONS
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement

write_db $results_dir/3_cts.odb
write_def $results_dir/3_cts.def

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
