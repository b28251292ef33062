# prf_slice_1ghz: the core clock of the functional and capture modes, 1.0 GHz

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Once the tree is built (the flow sets clock_tree_built and reads this file again), the
# clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
