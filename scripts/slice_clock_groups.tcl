# Clock arrival of the slice's gated registers against its other registers at one corner:
# the registers behind each integrated clock gate form the gated group, every other
# register (SRAMs apart) the free group. Reads the final netlist with its SPEF, or a
# layout database with wires estimated from the placement (DB), under the functional
# constraints with propagated clocks. Fails where a group is empty, a pin has no arrival,
# or the means of the late or early arrivals lie more than LIMIT_PS apart.

source flow/libraries.tcl
set corner $::env(CORNER)
set limit $::env(LIMIT_PS)
set result [open $::env(RESULT).part w]

proc note {line} {
  global result
  puts $line
  puts $result $line
}

if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  foreach lib [concat [cell_libs $corner] $::env(SRAM_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "$::env(DB), wires estimated"
} else {
  read_lef -tech $TECH_LEF
  foreach lef [concat [cell_lefs] $::env(SRAM_LEFS)] {
    read_lef -library $lef
  }
  foreach lib [concat [cell_libs $corner] $::env(SRAM_LIBS)] {
    read_liberty $lib
  }
  read_verilog $::env(SLICE_NETLIST)
  link_design prf_slice
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SLICE_SPEF)
  set source "$::env(SLICE_NETLIST) with $::env(SLICE_SPEF)"
}

# Registers behind the gates, through the tree's buffers and inverters
proc gated_clock_pins {net seen} {
  upvar $seen visited
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set name [get_full_name $out]
      if {$out ne "" && ![info exists visited($name)]} {
        set visited($name) 1
        lappend pins {*}[gated_clock_pins $out visited]
      }
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

set gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  error "no clock gate in the design"
}
array set gated {}
foreach gate $gates {
  set visited() 1
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  foreach pin [gated_clock_pins $net visited] {
    set gated([get_full_name $pin]) [get_full_name $gate]
  }
}

set clock_port [get_ports clk]
set port_late [get_property $clock_port arrival_max_rise]
set port_early [get_property $clock_port arrival_min_rise]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

foreach group {gated free} {
  set count($group) 0
  set late($group) 0.0
  set early($group) 0.0
  set latest($group) -1e9
  set earliest($group) 1e9
}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match $::env(SRAM_PATTERN) $ref] || [string match ICG* $ref]} {
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[info exists gated($name)] ? "gated" : "free"}]
  set pin_late [get_property $pin arrival_max_rise]
  set pin_early [get_property $pin arrival_min_rise]
  if {![finite $pin_late] || ![finite $pin_early]} {
    error "$name has no arrival of the clock"
  }
  set pin_late [expr {$pin_late - $port_late}]
  set pin_early [expr {$pin_early - $port_early}]
  incr count($group)
  set late($group) [expr {$late($group) + $pin_late}]
  set early($group) [expr {$early($group) + $pin_early}]
  set latest($group) [expr {max($latest($group), $pin_late)}]
  set earliest($group) [expr {min($earliest($group), $pin_early)}]
}

note "slice clock groups at $corner: $source, [llength $gates] clock gates"
set status PASS
foreach group {gated free} {
  if {$count($group) == 0} {
    error "the $group group has no register"
  }
  set late($group) [expr {$late($group) / $count($group)}]
  set early($group) [expr {$early($group) / $count($group)}]
  note [format "%s %s: %d registers, mean late %.1f ps, mean early %.1f ps, latest %.1f ps, earliest %.1f ps" \
    $corner $group $count($group) $late($group) $early($group) $latest($group) $earliest($group)]
}
set late_difference [expr {$late(gated) - $late(free)}]
set early_difference [expr {$early(gated) - $early(free)}]
if {abs($late_difference) > $limit || abs($early_difference) > $limit} {
  set status FAIL
}
note [format "%s gated minus free: late %+.1f ps, early %+.1f ps, limit %.1f ps: %s" \
  $corner $late_difference $early_difference $limit $status]
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
