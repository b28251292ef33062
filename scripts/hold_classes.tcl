# Worst hold slack at FF by class of path, in the functional mode, for the top as its own
# timing sees it (VIEW=top, the slices as their FF models) or for the flat design
# (VIEW=flat, both levels' netlists, each slice by its own parasitics). Result lines,
# fields split by spaces:
#   view VIEW corner fast NETLIST SPEF SDC [EXTRA_SDC]
#   pins result COUNT north COUNT
#   mean CLOCK PS
#   classes NAME...
#   class NAME SLACK_PS ENDPOINTS START END
#   FAIL REASON
#   verdict PASS|FAIL

source flow/libraries.tcl
set view $::env(VIEW)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set problems {}
set report [open $::env(RESULT).part w]

proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Views at FF only
read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $::env(SRAM_LEFS)] {
  read_lef -library $lef
}
switch $view {
  top {
    read_lef -library $::env(SLICE_LEF)
    foreach lib [concat [cell_libs fast] $::env(SRAM_LIBS) $::env(SLICE_LIB)] {
      read_liberty $lib
    }
    read_verilog $::env(TOP_NETLIST)
    link_design prf_top
  }
  flat {
    foreach lib [concat [cell_libs fast] $::env(SRAM_LIBS)] {
      read_liberty $lib
    }
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier prf_top
    # The slice's abstract is read only for its pin plan, once the slices are linked
    # from their netlist, so that no instance binds to it.
    read_lef -library $::env(SLICE_LEF)
  }
  default {
    error "VIEW must be top or flat, not $view"
  }
}

# Parasitics before and after the constraints, since the port budgets count from the
# clock arrivals and the loads come with the constraints
proc read_parasitics {} {
  global view slices
  read_spef $::env(TOP_SPEF)
  if {$view eq "flat"} {
    foreach slice $slices {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  }
}

# A further file (a bad input's) is read ahead of the constraints, so that the mean clock
# arrival of the budgets takes in what it changes.
set ::clock_tree_built 1
read_parasitics
if {$::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
read_sdc $::env(SDC)
read_parasitics
note [string trim "view $view corner fast $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SDC) $::env(EXTRA_SDC)"]
foreach clock {core_clk axi_clk} {
  note [format "mean %s %.2f" $clock [mean_clock_arrival $clock]]
}

# Slice inputs by edge, by the rule of the top's flow: a pin whose shape touches the
# west or the north side of the abstract
proc slice_inputs {edge} {
  set master [[ord::get_db] findMaster prf_slice]
  if {$master eq "NULL"} {
    error "no prf_slice abstract in $::env(SLICE_LEF)"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$mterm getBBox]
    switch $edge {
      west  { set on [expr {[$box xMin] == 0}] }
      north { set on [expr {[$box yMax] == $height}] }
    }
    if {$on} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Classes
# Top input ports by their groups in the port budgets, each class the paths that start
# at its ports. Then each slice's result pins (the inputs on the slice's west edge,
# wb_data0 and wb_data1) and its north pins (the inputs on its north edge: addresses,
# selects, enables, BIST start, reset, scan, test mode). At the top those paths end at
# the slice's pins, in flat timing they pass through the hierarchical pins into the
# slice's registers. The clk pin is left out of the north pins because it carries the
# clock, and test_mode and scan_en are held by the mode's case analysis.
set result_pins [slice_inputs west]
set north_pins [lsearch -all -inline -not -exact [slice_inputs north] clk]
note "pins result [llength $result_pins] north [llength $north_pins]"
if {[llength $result_pins] == 0 || [llength $north_pins] == 0} {
  lappend problems "no slice result or north pins found in $::env(SLICE_LEF)"
}

set classes {}
foreach {name patterns} {
  requests      {req_*}
  mask_requests {mask_req_*}
  results       {wb_*}
  mask_results  {mask_wb_*}
  rst_n         {rst_n}
  clk_axi_en    {clk_axi_en}
} {
  lappend classes $name -from [get_ports -quiet $patterns]
}
lappend classes axi_inputs -from [get_ports -quiet axi_* -filter "direction == input"]
set through [expr {$view eq "flat" ? "-through" : "-to"}]
foreach slice $slices {
  set index [string range $slice end end]
  foreach {name pins} [list result_pins $result_pins north_pins $north_pins] {
    set objects {}
    foreach pin $pins {
      lappend objects {*}[get_pins -quiet $slice/$pin]
    }
    if {[llength $objects] != [llength $pins]} {
      lappend problems "$slice: [llength $objects] of [llength $pins] $name found"
    }
    lappend classes slice${index}_$name $through $objects
  }
}

# Worst path per endpoint in each class
set names {}
foreach {name option objects} $classes {
  lappend names $name
}
note "classes $names"
foreach {name option objects} $classes {
  if {[llength $objects] == 0} {
    lappend problems "class $name: no ports or pins"
    continue
  }
  set ends [find_timing_paths $option $objects -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend problems "class $name: no hold path"
    continue
  }
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  note [format "class %s %.2f %d %s %s" $name [sta::time_sta_ui [$worst slack]] [llength $ends] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
}

foreach problem $problems {
  note "FAIL $problem"
}
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $report
file rename -force $::env(RESULT).part $::env(RESULT)
