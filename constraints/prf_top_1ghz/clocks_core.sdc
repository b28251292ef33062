# Clocks of the functional and capture modes at 1.0 GHz

# Core clock
# The case analysis of each mode holds the five stagger gates open, so core_clk itself
# reaches the top's registers and the slices' clock pins.
create_clock -name core_clk -period 1000 [get_ports clk]

# AXI clock: 500 MHz
# The AXI gate passes every other pulse of the top's core clock, as clk_axi_en asks, so
# axi_clk rises and falls with core_clk's first pulse and rises again two periods later.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
    -edges {1 2 5} [get_pins {*u_axi_gate.u_icg/GCLK}]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Once the tree is built (the flow sets clock_tree_built and reads this file again), the
# clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
