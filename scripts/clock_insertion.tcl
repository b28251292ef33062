# Clock insertion delay from the top's clock pin to every sink, on the final layout
# at one corner: both levels' netlists linked flat, each slice by its own SPEF, the
# functional constraints with propagated clocks

source flow/libraries.tcl
set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set result [open $::env(RESULT).part w]
set problems {}
set sums {}

proc note {line} {
  global result
  puts $line
  puts $result $line
}

read_lef -tech $TECH_LEF
foreach lef [concat [cell_lefs] $::env(SRAM_LEFS)] {
  read_lef -library $lef
}
foreach lib [concat [cell_libs $corner] $::env(SRAM_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier prf_top

proc read_parasitics {} {
  global slices
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
set ::clock_tree_built 1
read_parasitics
read_sdc $::env(SDC)
read_parasitics

# Sinks: register clock pins and the SRAMs' clock pins, in groups. The edge starts
# at the input of the constraints' driver on the clock pin, whose own delay is given
# by the arrival at the first buffer.
set clock_port [get_ports $::env(CLOCK_PORT)]
set port_early [get_property $clock_port arrival_min_rise]
set port_late [get_property $clock_port arrival_max_rise]
foreach pin [get_pins -of_objects [get_nets -of_objects $clock_port] -filter "direction == input"] {
  note [format "%s %s: %.1f ps early, %.1f ps late" $corner [get_full_name $pin] \
    [expr {[get_property $pin arrival_min_rise] - $port_early}] [expr {[get_property $pin arrival_max_rise] - $port_late}]]
}

set axi {}
foreach pin [all_registers -clock $::env(AXI_CLOCK) -clock_pins] {
  dict set axi [get_full_name $pin] 1
}

proc group_of {name} {
  global slices axi
  foreach slice $slices {
    if {[string first $slice/ $name] == 0} {
      return "$slice registers"
    }
  }
  if {[dict exists $axi $name]} {
    return "AXI gate's registers"
  }
  if {[string match $::env(RING_PATTERN) $name]} {
    return "ring counter"
  }
  return "top registers"
}

# The timer counts the SRAMs' read clocks among the registers; they go with the SRAMs
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match $::env(SRAM_PATTERN) [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  dict lappend sinks [group_of $name] $pin
}
foreach inst [get_cells -hierarchical *] {
  if {![string match $::env(SRAM_PATTERN) [get_property $inst ref_name]]} {
    continue
  }
  set name [get_full_name $inst]
  set group [expr {[string match u_slice* $name] ? "slice SRAMs" : "top SRAMs"}]
  foreach pin_name $::env(SRAM_CLOCK_PINS) {
    dict lappend sinks $group [get_pins $name/$pin_name]
  }
}

# Insertion from the clock pin, early and late, of the rising edge
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

note [format "%-24s %6s %9s %9s %10s" group sinks "min (ps)" "max (ps)" "mean (ps)"]
set low 1e9
set high -1e9
set count 0
foreach group [concat {"top registers" "AXI gate's registers" "ring counter" "top SRAMs"} \
                 [lmap slice $slices {string cat $slice " registers"}] {"slice SRAMs"}] {
  if {![dict exists $sinks $group]} {
    lappend problems "no sinks in the group $group"
    continue
  }
  set group_low 1e9
  set group_high -1e9
  set group_sum 0.0
  set group_clocked 0
  set unclocked 0
  set clock [expr {$group eq "AXI gate's registers" ? $::env(AXI_CLOCK) : $::env(CORE_CLOCK)}]
  foreach pin [dict get $sinks $group] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$clock ni [lmap each [get_property $pin clocks] {get_name $each}] || ![finite $early] || ![finite $late]} {
      incr unclocked
      continue
    }
    set group_low [expr {min($group_low, $early - $port_early)}]
    set group_high [expr {max($group_high, $late - $port_late)}]
    # The mean takes each sink midway between its early and late arrival, as the
    # constraints' reference register does
    set group_sum [expr {$group_sum + ($early - $port_early + $late - $port_late) / 2.0}]
    incr group_clocked
  }
  if {$group_clocked > 0} {
    dict set sums $group [list $group_sum $group_clocked]
  }
  if {$unclocked > 0} {
    lappend problems "$unclocked sinks of the group $group have no arrival of $clock"
  }
  set size [llength [dict get $sinks $group]]
  incr count $size
  note [format "%-24s %6d %9.1f %9.1f %10s" $group $size $group_low $group_high \
    [expr {$group_clocked > 0 ? [format %.1f [expr {$group_sum / $group_clocked}]] : "-"}]]
  set low [expr {min($low, $group_low)}]
  set high [expr {max($high, $group_high)}]
}
note [format "%-24s %6d %9.1f %9.1f" "all sinks" $count $low $high]

# Register means of the core clock: the top's registers on it (the top registers and
# the ring counter), each slice's and all four slices', and each slice's difference to
# the top's mean. ALIGN_LIMIT_PS, where set, is the largest difference allowed.
proc group_mean {groups} {
  global sums
  set sum 0.0
  set count 0
  foreach group $groups {
    if {![dict exists $sums $group]} {
      return ""
    }
    lassign [dict get $sums $group] group_sum group_count
    set sum [expr {$sum + $group_sum}]
    incr count $group_count
  }
  return [list [expr {$sum / $count}] $count]
}
set top_mean [group_mean {"top registers" "ring counter"}]
if {$top_mean eq ""} {
  lappend problems "no mean of the top's core clock registers"
} else {
  note [format "mean %s top core clock registers: %.1f ps (%d)" $corner {*}$top_mean]
  set slice_groups [lmap slice $slices {string cat $slice " registers"}]
  foreach label [concat $slices [list "all slices"]] groups [concat [lmap g $slice_groups {list $g}] [list $slice_groups]] {
    set mean [group_mean $groups]
    if {$mean eq ""} {
      lappend problems "no mean of the $label registers"
      continue
    }
    set difference [expr {[lindex $mean 0] - [lindex $top_mean 0]}]
    note [format "mean %s %s registers: %.1f ps (%d), %+.1f ps against the top" $corner $label {*}$mean $difference]
    if {[info exists ::env(ALIGN_LIMIT_PS)] && $::env(ALIGN_LIMIT_PS) ne "" && abs($difference) > $::env(ALIGN_LIMIT_PS)} {
      lappend problems [format "the %s registers' mean is %+.1f ps off the top's, over %s ps" $label $difference $::env(ALIGN_LIMIT_PS)]
    }
  }
}

foreach slice $slices {
  set pin [get_pins $slice/clk]
  note [format "%s/clk: %.1f ps early, %.1f ps late" $slice \
    [expr {[get_property $pin arrival_min_rise] - $port_early}] [expr {[get_property $pin arrival_max_rise] - $port_late}]]
}

foreach problem $problems {
  note "FAIL $problem"
}
note "verdict [expr {[llength $problems] ? {FAIL} : {PASS}}]"
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
