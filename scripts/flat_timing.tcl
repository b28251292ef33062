# Flat timing of the top with its four slices in one mode, setup and hold at both corners

source flow/libraries.tcl
set mode $::env(MODE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set problems {}
set report [open $::env(RESULT).part w]

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc slack_ps {path_end} {
  return [format %.1f [sta::time_sta_ui [$path_end slack]]]
}

# Views of both corners; the SRAMs have a typical view only
define_corners slow fast
read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $::env(SRAM_LEFS)] {
  read_lef -library $lef
}
foreach corner {slow fast} {
  foreach lib [concat [cell_libs $corner] $::env(SRAM_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Netlists of both levels, linked with the slices kept whole for their parasitics
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier prf_top

# The port budgets count from clock arrivals at the registers, so the constraints are
# read once the parasitics are in, as sign-off reads them, and the parasitics again
# after them for the loads that they set
proc read_parasitics {} {
  global slices
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_parasitics
read_sdc $::env(SDC)
read_parasitics
note "mode $mode: [llength [get_cells -hierarchical *]] instances, netlists $::env(SLICE_NETLIST) and $::env(TOP_NETLIST),\
 constraints $::env(SDC), parasitics $::env(TOP_SPEF) and $::env(SLICE_SPEF) by slice"

# Annotation. A tie cell's net never switches, and a net without loads has nothing
# to time, so these are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $listing 0] -> unannotated]} {
  error "annotation report not understood: [lindex $listing 0]"
}
set missing {}
set ties 0
set unloaded 0
foreach line [lrange $listing 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
    set cell port
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr unloaded
  } elseif {[string match TIE* $cell]} {
    incr ties
  } else {
    lappend missing $name
  }
}
note "unannotated drivers: $unannotated, of them $ties tie cells and $unloaded without loads; [llength $missing] others"
if {[llength $missing] > 0} {
  lappend problems "[llength $missing] nets without parasitics, first [lrange $missing 0 4]"
}

# Worst slacks. Hold at FF must keep a floor above zero (FLAT_HOLD_FLOOR_PS, 5 ps
# unless set), the margin that the layout's repairs leave for the hierarchy.
set hold_floor 5.0
if {[info exists ::env(FLAT_HOLD_FLOOR_PS)] && $::env(FLAT_HOLD_FLOOR_PS) ne ""} {
  set hold_floor $::env(FLAT_HOLD_FLOOR_PS)
}
# A configuration may also give setup at SS a floor of its own (FLAT_SETUP_FLOOR_PS)
set setup_floor 0.0
if {[info exists ::env(FLAT_SETUP_FLOOR_PS)] && $::env(FLAT_SETUP_FLOOR_PS) ne ""} {
  set setup_floor $::env(FLAT_SETUP_FLOOR_PS)
}
foreach corner {slow fast} {
  foreach {side flag} {setup -max hold -min} {
    set slack [worst_slack $flag -corner $corner]
    set floor [expr {$side eq "hold" && $corner eq "fast" ? $hold_floor : ($side eq "setup" && $corner eq "slow" ? $setup_floor : 0.0)}]
    note [format "%s %s %s worst slack %.1f ps" $mode $side $corner $slack]
    if {$slack < $floor} {
      lappend problems [format "%s at %s: %.1f ps, under %.1f ps" $side $corner $slack $floor]
    }
  }
}

# Worst hold end at FF and the levels that it runs between
proc level_of {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}
set worst_hold ""
foreach path_end [find_timing_paths -path_delay min -corner fast] {
  if {$worst_hold eq "" || [$path_end slack] < [$worst_hold slack]} {
    set worst_hold $path_end
  }
}
if {$worst_hold eq ""} {
  lappend problems "no hold path at fast"
} else {
  set from [get_full_name [get_property $worst_hold startpoint]]
  set to [get_full_name [$worst_hold pin]]
  note "worst hold fast: [slack_ps $worst_hold] ps from $from ([level_of $from]) to $to ([level_of $to])"
}
set worst_setup ""
foreach path_end [find_timing_paths -path_delay max -corner slow] {
  if {$worst_setup eq "" || [$path_end slack] < [$worst_setup slack]} {
    set worst_setup $path_end
  }
}
if {$worst_setup ne ""} {
  set from [get_full_name [get_property $worst_setup startpoint]]
  set to [get_full_name [$worst_setup pin]]
  note "worst setup slow: [slack_ps $worst_setup] ps from $from ([level_of $from]) to $to ([level_of $to])"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Paths from a group of registers (cells named PREFIX*), the worst setup at SS and hold
# at FF, to the endpoints under TARGET or to any endpoint when TARGET is empty
proc report_paths_from {label prefix target} {
  global problems
  set launch {}
  foreach cell [get_cells *] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend launch $cell
    }
  }
  if {[llength $launch] == 0} {
    lappend problems "no $label registers named $prefix*"
    return
  }
  set into [expr {$target eq "" ? "" : " into $target"}]
  foreach {side delay corner} {setup max slow hold min fast} {
    set ends [find_timing_paths -from $launch -path_delay $delay -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set count 0
    foreach path_end $ends {
      if {$target eq "" || [string match $target/* [get_full_name [$path_end pin]]]} {
        incr count
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
    }
    if {$worst eq ""} {
      lappend problems "no $side path from the $label registers$into"
    } else {
      note "$label$into $side $corner: $count endpoints, worst [slack_ps $worst] ps\
 from [get_full_name [get_property $worst startpoint]] at [get_full_name [$worst pin]]"
    }
  }
}

# Broadcast into the southern slice, over the longest of the top-to-slice wires, and the
# grant path from the arbiter's request registers
if {$mode ne "shift"} {
  report_paths_from broadcast $::env(BROADCAST_PREFIX) $::env(BROADCAST_TARGET)
  report_paths_from grant $::env(GRANT_PREFIX) ""
}

# Chains across shift groups: scan inputs of one group fed from a later one, for each
# crossing that the chains make (CROSSINGS, launch:capture)
if {$mode eq "shift"} {
  if {[llength $::env(CROSSINGS)] == 0} {
    lappend problems "no chain crossings given"
  }
  foreach crossing $::env(CROSSINGS) {
    lassign [split $crossing :] launch capture
    set found 0
    foreach {side delay corner} {setup max slow hold min fast} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      set count 0
      foreach path_end $ends {
        if {[string match */SI [get_full_name [$path_end pin]]]} {
          incr count
          if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
          }
        }
      }
      if {$worst ne ""} {
        set found 1
        note "chain crossing $launch to $capture $side $corner: $count scan inputs, worst [slack_ps $worst] ps at [get_full_name [$worst pin]]"
      }
    }
    if {!$found} {
      lappend problems "no chain crosses from $launch to $capture"
    }
  }
}

foreach problem $problems {
  note "FAIL $problem"
}
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $report
file rename -force $::env(RESULT).part $::env(RESULT)
