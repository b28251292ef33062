# Layout settings of the top level

set DESIGN prf_top
set SLICE_MASTER prf_slice
set MACRO_LEFS [list $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $::env(SLICE_VIEWS)/prf_slice.lef]
set MACRO_LIBS(slow) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $::env(SLICE_VIEWS)/prf_slice_slow.lib]
set MACRO_LIBS(fast) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $::env(SLICE_VIEWS)/prf_slice_fast.lib]
# The supply drop is taken at TT, where the slices draw a set power and their
# timing does not matter, so the slow view stands in.
set MACRO_LIBS(typical) $MACRO_LIBS(slow)

# Floorplan: the top region over four slices, u_slice0 north. The die is fixed
# at the outline that the slices, channels, strips and top region gave at RTL
# freeze (Physical design derivations, Top die).
set PLACE_SITE asap7sc7p5t
set DIE_SIZE {139.536 322.920}
set CORE_SPACE 2.16
set TOP_REGION_HEIGHT 38.0
set SLICE_CHANNEL 10.0
set MACRO_HALO 1.08

# Every data port has a buffer in a strip of rows beside the slice, sized for
# the pins of the slice's edge at this share of the rows' length.
set PORT_BUFFER BUFx2_ASAP7_75t_L
set PORT_STRIP_FILL 0.4

# Slices go on the M4 and M6 track grid (0.192 um in y), so that their pins
# meet the top's tracks; a channel comes out slightly under its setting.
set SLICE_Y_GRID 0.192
set SLICE_X_GRID 0.048

# Mask SRAMs upright at both ends of the top region, pins facing inward
set MASK_SRAM_MASTER fakeregfile_128x64
set MASK_SRAM_INSET 5.4
set MASK_SRAM_CLOCK_PINS {rclk wclk}

# Broadcast registers: flops that drive these slice inputs sit in a band at
# the south edge of the top region, next to the M7 wires down to the slices.
set BROADCAST_PINS {rd_en* rd_addr* wr_en* wr_addr* wr_sel* sel_opnd* bist_start rst_n}
set BROADCAST_BAND 5.4

# Every net between the top region and a slice's north edge, but the clock,
# gets one repeater in each channel that it crosses.
set REPEATER_CELL BUFx4_ASAP7_75t_L

# Pins beside the slice pins that they serve; the rest on the north edge
set PIN_BESIDE_SLICES {wb_data0 wb_data1 opnd_data0 opnd_data1 opnd_data2 opnd_data3 opnd_data4 opnd_data5}
set PIN_TOP_WEST {mask_wb_data}
set PIN_TOP_EAST {mask_opnd_data0 mask_opnd_data1}
set PIN_NORTH_OVER_SLICES {clk}
set PIN_SIDE_LAYERS {M4 M6}
set PIN_NORTH_LAYERS {M5}

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 25

# Scan: the ring counter of the shift stagger is never scanned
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
set CASE_PORTS {scan_en test_mode}
set SCAN_EXCLUDE {u_clocks.ring_q*}

# Chains: strips of the serpentine, and the shift groups in pulse order with the
# stagger gate (a pattern of its name) that starts each. The ring counter's clock
# comes straight from the port.
set SCAN_STRIP_WIDTH 6.0
set SHIFT_GROUPS {top slice0 slice1 slice2 slice3}
set SHIFT_GROUP_GATES {
  {u_top_gate\.u_icg$} top
  {g_slice\[0\]\.u_gate\.u_icg$} slice0
  {g_slice\[1\]\.u_gate\.u_icg$} slice1
  {g_slice\[2\]\.u_gate\.u_icg$} slice2
  {g_slice\[3\]\.u_gate\.u_icg$} slice3
}
set CLOCK_PORT_GROUP ungated

# Power grid: rails, M5 and M6 straps where the top has cells, M7 straps
# over everything (the slices' M6 supply pins below them), M8 and M9 mesh.
# The phase of M7 follows the slices' supply stubs, so it is no setting.
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 2.16
set PDN_M5_OFFSET 0.6
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 4.32
set PDN_M6_OFFSET 1.0
set PDN_M7_WIDTH 0.544
set PDN_M7_SPACING 0.096
set PDN_M7_PITCH 4.32
set PDN_M8_WIDTH 1.6
set PDN_M8_SPACING 1.0
set PDN_M8_PITCH 5.2
set PDN_M8_OFFSET 1.0
set PDN_M9_WIDTH 1.6
set PDN_M9_SPACING 1.0
set PDN_M9_PITCH 5.2
set PDN_M9_OFFSET 1.0

# V6 to V8 cuts at the deck's spacing; pdngen's default arrays are too dense
set PDN_CUT_PITCH_M6_M7 0.078
set PDN_CUT_PITCH_M7_M8 0.08
set PDN_CUT_PITCH_M8_M9 0.114

# M8 and M9 resistance per um of a minimum-width wire, from the extraction rules
set PDN_M8_RESISTANCE 8.4e-3
set PDN_M9_RESISTANCE 8.9e-3

# Bumps on M9, VDD and VSS alternating in both directions. Sign-off feeds
# each pad at points this far apart along the strap under it.
set BUMP_LAYER M9
set BUMP_PITCH 50.0
set BUMP_PAD 16.0
set BUMP_SOURCE_STEP 4.0

# Placement
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set PLACE_DENSITY 0.62
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF*}

# Clock tree and repair (ps)
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_MAX_SLEW 40
set SLICE_CLOCK_DELAY_CELL BUFx2_ASAP7_75t_R
set SLICE_CLOCK_DELAY_STEP 20
set SLICE_CLOCK_DELAY_MAX 6
set SETUP_MARGIN 10
# Options that a configuration adds to the setup repairs after the tree and on the
# global routes (none here)
set SETUP_REPAIR_OPTIONS {}

# Hold is repaired to 17 ps after the tree and to 15 ps on the routed design.
# Flat timing of the whole hierarchy must keep 5 ps at FF, and it reads the top's
# port paths about 8.4 ps worse than the top's timing on the slices' views does,
# because its mean clock arrival counts the slices' registers (Physical design
# derivations, Hold margin across the hierarchy).
set HOLD_MARGIN 17

# On the global routes the hold margin is just under zero. The global routes
# read the operand outputs' hold about 12 ps under its extracted value, so a
# margin there pads them: at 15 ps it added 1,243 buffers, 1,191 of them on the
# operand ports, and took the top to 9.5% of its cell area in hold buffers.
set HOLD_MARGIN_ROUTE -0.001

# Hold repair on the routed design: margin, the constraints' hold uncertainty that it
# is added to, and how far (um) a new buffer goes from the pin that it drives
set HOLD_MARGIN_ECO 15
set HOLD_UNCERTAINTY 8
set ECO_BUFFER_OFFSET 2.16

# Rounds of the routing that follows it, and how far (um) from a fault the nets of
# the cells are routed again
set ECO_ROUTE_ROUNDS 4
set ECO_ROUTE_REACH 1.0

# Worst setup slack at global route (ps) below which detailed routing is not started
set ROUTE_SLACK_LIMIT 59

# Fill, of each threshold voltage, since a gap takes the implant of its neighbours
set FILL_CELLS {}
foreach vt {L R SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Supply drop at the peak workload (TT, 0.7 V): random data toggles an input
# in every other cycle; SRAMs and slices draw their planned power.
set IR_SUPPLY_VOLTS 0.7
set IR_INPUT_ACTIVITY 0.5
set MASK_SRAM_POWER_MW 1.8
set SLICE_POWER_MW 28.0
