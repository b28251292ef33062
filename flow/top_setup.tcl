# Settings, procedures and views of the top's stages

set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
# Another configuration's settings (the speed grade's) may stand in for these
if {[info exists ::env(SETTINGS)]} {
  source $::env(SETTINGS)
} else {
  source $flow_dir/prf_top.vars.tcl
}
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# The constraints set globals of their own (results, outputs and others), so
# the stages keep their folder under another name.
set results_dir $::env(RESULTS_DIR)

# Corners of one session: setup at SS, hold at FF, supply drop at TT
set CORNER_TAG(typical) TT

proc read_corners {{corners {slow fast}}} {
  global TECH_LEF MACRO_LEFS MACRO_LIBS
  define_corners {*}$corners
  read_lef -tech $TECH_LEF
  foreach lef [concat [cell_lefs] $MACRO_LEFS] {
    read_lef -library $lef
  }
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $MACRO_LIBS($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire values, and the resistance that the platform leaves out on M8 and M9
proc set_wire_values {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PDN_M8_RESISTANCE PDN_M9_RESISTANCE
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance $PDN_M8_RESISTANCE
  set_layer_rc -layer M9 -resistance $PDN_M9_RESISTANCE
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
}

# Slice pins on one edge of the slice master: west, east or north
proc slice_edge_pins {edge} {
  global SLICE_MASTER
  set master [[ord::get_db] findMaster $SLICE_MASTER]
  set width [$master getWidth]
  set height [$master getHeight]
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    switch $edge {
      west  { set on [expr {[$box xMin] == 0}] }
      east  { set on [expr {[$box xMax] == $width}] }
      north { set on [expr {[$box yMax] == $height}] }
    }
    if {$on} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Hold at FF across a slice's edges: results coming in from the ports,
# operands going out to them
proc slice_edge_hold {slice} {
  set inputs [find_timing_paths -path_delay min -from [all_inputs] -to [get_pins $slice/*] -corner fast]
  set outputs [find_timing_paths -path_delay min -from [get_pins $slice/*] -to [all_outputs] -corner fast]
  return [list [get_property [lindex $inputs 0] slack] [get_property [lindex $outputs 0] slack]]
}

# The tree puts each slice's own registers a little ahead of the top's, as
# far as its limit on skew lets it, which leaves the operand outputs short of
# hold while the result inputs have room to spare. Buffers before the slice's
# clock pin move it back until the two are about even. The wires are
# estimated from the placement or from the global routes.
proc balance_slice_clocks {wires} {
  global SLICE_MASTER SLICE_CLOCK_DELAY_CELL SLICE_CLOCK_DELAY_STEP SLICE_CLOCK_DELAY_MAX
  # A configuration whose settings bring an alignment of the slices' register means
  # (the grade's second base, flow/slice_clock_align.tcl) has it in place of this rule
  if {[llength [info procs align_slice_clocks]]} {
    align_slice_clocks $wires
    return
  }
  foreach name [instances_of $SLICE_MASTER] {
    for {set added 0} {$added < $SLICE_CLOCK_DELAY_MAX} {incr added} {
      lassign [slice_edge_hold $name] input_slack output_slack
      if {$input_slack - $output_slack < $SLICE_CLOCK_DELAY_STEP} {
        break
      }
      set delay [insert_buffer -buffer_cell $SLICE_CLOCK_DELAY_CELL -load_pins [get_pins $name/clk] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
      set_dont_touch $delay
      estimate_parasitics -$wires
    }
    puts [format "%s: %d clock delay cells, hold at FF %.1f ps in, %.1f ps out" $name $added {*}[slice_edge_hold $name]]
  }
}
