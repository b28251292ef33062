# Mean clock insertion of the slice's registers, from its clk pin, on the routed slice at
# one corner: the slice's final netlist and SPEF, the functional constraints of its views
# (without set_driving_cell, as its timing models are written) with propagated clocks, and
# the clk pin driven by each input transition of the view's clock tree table in turn.
# Writes one line a transition: corner, transition, registers, the mean of the late and of
# the early arrivals, the latest late and the earliest early arrival (ps). The top's tree
# stage of the grade's second base gives the tree builder these means as the slice's
# insertion (scripts/tree_views.py).

source flow/libraries.tcl
set corner $::env(CORNER)
set slews $::env(SLEWS)
set result [open $::env(RESULT).part w]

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

# The registers' clock pins; the SRAMs' read and write clocks are not registers here
set pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match $::env(SRAM_PATTERN) [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "no register clock pins"
}
set clock_port [get_ports clk]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

foreach slew $slews {
  set_input_transition $slew $clock_port
  set port_late [get_property $clock_port arrival_max_rise]
  set port_early [get_property $clock_port arrival_min_rise]
  set late_sum 0.0
  set early_sum 0.0
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      error "[get_full_name $pin] has no arrival of the clock"
    }
    set late_sum [expr {$late_sum + $late - $port_late}]
    set early_sum [expr {$early_sum + $early - $port_early}]
    set latest [expr {max($latest, $late - $port_late)}]
    set earliest [expr {min($earliest, $early - $port_early)}]
  }
  set count [llength $pins]
  set line [format "%s %s %d %.2f %.2f %.2f %.2f" $corner $slew $count \
    [expr {$late_sum / $count}] [expr {$early_sum / $count}] $latest $earliest]
  puts $line
  puts $result $line
}
close $result
file rename -force $::env(RESULT).part $::env(RESULT)
