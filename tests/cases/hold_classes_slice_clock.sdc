# Slice 0's clock 8 ps late in flat timing: the wire into its clk pin gets 8 ps more than
# its extracted delay. A latency on the pin would make the clock ideal behind it, so the
# wire's delay is assigned instead, and the derates then apply to it as to any wire.
set clock_loads [get_pins -of_objects [get_nets u_slice0/clk] -filter "direction == input"]
if {[llength $clock_loads] == 0} {
  error "no load on u_slice0/clk"
}
foreach load $clock_loads {
  foreach edge [get_timing_edges -to $load] {
    set driver [get_property $edge from_pin]
    set extracted [get_property $edge delay_max_rise]
    foreach side {min max} {
      foreach transition {rise fall} {
        set delay [get_property $edge delay_${side}_$transition]
        set_assigned_delay -net -$side -$transition -from $driver -to $load [expr {$delay + 8.0}]
      }
    }
    puts [format "slice 0 clock wire %s to %s, late rise: %.2f ps extracted, %.2f ps assigned" \
      [get_full_name $driver] [get_full_name $load] $extracted [get_property $edge delay_max_rise]]
  }
}
