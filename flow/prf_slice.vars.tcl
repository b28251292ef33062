# Layout settings of the slice partition

set DESIGN prf_slice
set MACRO_LEFS [list $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef]
set MACRO_LIBS(slow) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib]
set MACRO_LIBS(fast) $MACRO_LIBS(slow)
set MACRO_LIBS(typical) $MACRO_LIBS(slow)

# Floorplan. The die is fixed at the outline that 48% gave the netlist at
# RTL freeze (Physical design derivations, Slice die), and the floorplan
# stage stops when the netlist fills the core outside the band.
set PLACE_SITE asap7sc7p5t
set DIE_SIZE {129.546 62.640}
set CORE_SPACE 2.16
set CORE_UTILIZATION 48
set CORE_UTILIZATION_BAND {47 49}

# SRAM columns: sorted by instance name, the eight SRAMs fall into read
# ports 0 to 3 (bank, copy), each the low half (north) over the high half
# (south), so a column carries one read port's 128 bits.
set SRAM_MASTER fakeregfile_64x64
set SRAM_COLUMNS 4
set SRAM_NORTH_ORIENT MY
set SRAM_SOUTH_ORIENT R180
set MACRO_HALO 1.08

# The two SRAMs of a column are stacked with their halos between them. The
# wires that cross a column run west-east on M6 over it, which carries no
# straps there, and through this gap.
set SRAM_STACK_GAP [expr {2 * $MACRO_HALO}]

# Columns spread over the west half. A channel is no narrower than two
# halos and 3.2 um of rows, which hold five hold buffers on each of a
# column's 156 SRAM inputs at under 40%.
set SRAM_CHANNEL_MIN 5.4

# Pins: bits run outward from mid-height, low half north and high half
# south, in the order of the SRAM pins that they feed.
set PIN_WEST_LAYERS {M4}
set PIN_EAST_LAYERS {M4 M6}
set PIN_NORTH_LAYERS {M5}
set PIN_WEST_BUSES {wb_data0 wb_data1}
set PIN_EAST_BUSES {opnd_data0 opnd_data1 opnd_data2 opnd_data3 opnd_data4 opnd_data5}
set PIN_NORTH_OVER_SRAMS {rd_en rd_addr wr_en wr_addr wr_sel bist_start bist_done bist_fail}
set PIN_NORTH_EAST {clk rst_n scan_en test_mode scan_in scan_out sel_opnd}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 25

# Scan
set SCAN_FLOP_MAP {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set SCAN_ENABLE scan_en
set SCAN_ENABLE_MAX_FANOUT 32
set SCAN_EXCLUDE {}
set SCAN_PORTS 4

# Full chains of 729 balance the design's 15 chains: four slices of 2,390
# scan flops and the top's 1,375 make 729 a chain, so each slice's partial
# chain holds 203. The top joins the partial chains in pairs, slices 3 and 2
# on chain 12 and slices 1 and 0 on chain 13, and fills each with 323 flops
# of its own, which leaves 729 for chain 14. Set anew whenever a synthesis
# changes the flop counts.
set SCAN_CHAIN_LENGTH 729
set SCAN_STRIP_WIDTH 6.0
set SCAN_OUT_BUFFER BUFx2_ASAP7_75t_L

# Power grid
set PDN_RING_WIDTHS {0.504 0.544}
set PDN_RING_SPACING 0.096
set PDN_RING_OFFSET 0.3
set PDN_M5_WIDTH 0.504
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 2.16
set PDN_M5_OFFSET 0.6
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 4.32

# Placement. Every input port gets a buffer, so that none drives logic
# straight from the pin.
set PORT_BUFFER BUFx2_ASAP7_75t_R
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4
set PLACE_DENSITY 0.62
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF*}

# Clock tree: LVT buffers, priced on M5 wires. Each SRAM hangs on the
# register tree through a buffer of its own, driven from the level above
# the leaf buffers, so it has as many tree stages as its registers. Its two
# clock pins are 50 fF, which a BUFx4 drives with 78 ps of slew.
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_CLUSTER_DIAMETER 20
set SRAM_CLOCK_BUFFER BUFx12f_ASAP7_75t_L
set SRAM_CLOCK_LEVEL 1

# Repair, in ps. Detailed routing starts only from global routes on which
# setup misses by at most 2% of the period and hold by no more than 10 ps.
set SETUP_MARGIN 20
set HOLD_MARGIN 15
set ROUTE_START_SETUP -24
set ROUTE_START_HOLD -10

# Finish: fill of each threshold voltage, since a gap takes the implant of
# the cells beside it
set FILL_CELLS {}
foreach vt $VT_TAGS {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set PHYSICAL_ONLY_CELLS [concat $TAP_CELL_NAME $FILL_CELLS]

# Supply drop estimate of the routed slice, with each SRAM at its planned
# power, in mW
set SRAM_POWER_MW 1.2
