Physical design derivations
===========================

This note gives the numbers behind the layout scripts in ``flow/`` that the
floorplan document leaves to the implementation. Slice figures come from
``make finish-slice views-slice`` on the slice netlist of 9,412 cells and 2,390
flops (BYPASS_DEPTH = 4), the run recorded in runs/ as Slice to GDS, unless a
section names another run. Paths that touch an SRAM rest on its typical-only
view, so their figures are estimates.

Slice die
---------

The outline is an input. The die is a pair of numbers in the settings
(``DIE_SIZE``, 129.546 x 62.640 um), the core is the die less the 2.16 um
margin on each side, and the die area stays under the limits' goal of
8,115 um2 (8,114.8 um2). The numbers are those that 48% utilization gave the
netlist at RTL freeze, worked out as follows. The two SRAMs of a column are
stacked with only their halos between them (2 x 1.08 um), so the core height is
two SRAM heights and that gap, rounded up to whole rows: 2 x 28 + 2.16 =
58.16 um, which is 216 rows of 0.27 um (58.32 um). The width then follows from
48% of the cell and macro area of the netlist after the scan flop swap:

=================================== ===================================
Standard cells (scan flops in)      1,632.4 um2
SRAM outlines (8 x 234.08)          1,872.6 um2
Core area at 48%                    3,505.0 / 0.48 = 7,302.1 um2
Core width                          7,302.1 / 58.32 = 125.21 um,
                                    rounded up to 2,319 sites of 0.054 um
Core                                125.226 x 58.320 um
Die (2.16 um margin)                129.546 x 62.640 um
=================================== ===================================

The floorplan stage checks that the core is a whole number of sites and rows
and holds a column of two SRAMs, and prints the share of the core that the
netlist fills (47.99% here). It stops when that share is outside 47% to 49%
(``CORE_UTILIZATION_BAND``), since a netlist that has grown or shrunk by more
than about 2% no longer fits the outline that the top was built around. ``make
floorplan-slice-case`` runs the stage on a settings copy with a die 112 sites
narrower (``tests/cases/slice_die_narrow.tcl``), and passes only when it stops
at 50.43% (the run record Fixed outline).

The margin holds the M5 and M6 supply ring. The core is 2.15:1. An earlier
floorplan kept a 14 um corridor between the north and the south SRAM of each
column for the wires that cross the columns, and came out at 1.48:1 on this
netlist. The run record Slice shape: corridor or stacked SRAMs compares the
two. The stacked arrangement routes with no overflow and times as well, so the
crossing wires now use M6 over the SRAMs, the gap between them and the
channels. Repair, the clock tree and hold buffers take the finished slice to
52% of the core (3,784 um2 of cells and SRAMs).

SRAM columns
------------

Column k holds read port k (bank k/2, copy k%2), the low half north and the
high half south, so 128 bits of one read port leave each column. The SRAM pins
are all on the left edge of the macro, so the north macros are mirrored (MY)
and the south ones turned (R180). Both pin edges then face east, and in both
the read data and write data pins sit next to the gap, with the controls at
the outer core edge. After placing, each macro is moved by less than one M4
pitch (0.048 um) away from the core edge so that its M4 pins lie on M4 tracks.

The columns spread over the west half, with a channel west of each column of
(62.61 - 4 x 8.36) / 4 = 7.3 um, above the 5.4 um minimum (two 1.08 um halos
and 3.24 um of rows). Soft blockages cover the channels beside the SRAMs, so
the placer leaves them to repair, hold and SRAM clock buffers, and the logic
goes to the east half.

A net crosses a column when it has pins both west and east of it. Over a
column only M6 runs west-east (M1 to M4 are blocked and M5 runs north-south),
so the crossings have the M6 tracks over the two SRAMs and the M2, M4 and M6
tracks of the gap that supply straps leave free. The placement stage counts
them:

========  =========  =========  ===========  =====
Column    Crossings  M6 over    Free in the  Share
                     the SRAMs  gap
========  =========  =========  ===========  =====
0 (west)  270        876        133          27%
1         545        876        133          54%
2         677        876        133          67%
3 (east)  945        876        133          94%
========  =========  =========  ===========  =====

The east column carries the read data of the three columns west of it (384
bits), the write-back inputs (255) and the write data of both banks (256),
which the placer builds east of the SRAMs beside the read data registers that
also take it in test mode. The global route has no overflow, and its tightest
place is over the south SRAM of the east column at 132% of what detailed
routing can fill, which the router closed with no violation.

Pins
----

Result pins (256) are on M4 at the west edge, operand pins (768) alternate
between M4 and M6 at the east edge, and the other 83 are on M5 at the north
edge, the addresses and BIST over the SRAM columns and the selects, clock,
reset and scan over the east part. On the west and east edges the bits run
outward from the middle of the gap between the SRAM rows, bits 0 to 63 going
north and 64 to 127 going south, with the buses interleaved bit by bit. This
is the order of the SRAM pins, so the wires from a column to the read data
registers and on to the operand pins run straight. Every input port drives a
buffer (BUFx2) placed by the port, so that no port meets logic directly.

Slice power grid
----------------

The cells have M1 and M2 rails. M5 straps (0.504 um, a VDD and VSS pair every
2.16 um) run over the whole core, the SRAMs included, where they meet the
SRAMs' M4 supply pins. M6 straps (0.288 um, a pair every 4.32 um) and the M5/M6
ring carry the supply pins. While the grid is built, a blockage over each row
of SRAMs, from the west core edge to past the last column, keeps the M6 straps
off the SRAMs and off the channels between them, so those M6 tracks are left
to the wires that cross the columns. The strap offset is set so that one M6
pair runs midway between the SRAM rows. It feeds the M5 straps over every
column from the middle as well as from the ring at both ends, and takes 8 of
the 35 M6 tracks of the gap.

Without that pair, the drop estimate of the placed slice was 4.5% on VDD and
5.6% on VSS, and with it 1.4% and 1.6%, both at an input activity of 0.2 with
the SRAM power of their Liberty view (about 4.7 mW each). With the SRAMs at
their planned 1.2 mW, the routed slice's estimate is 0.37% on VDD and 0.42% on
VSS at 22.1 mW, against the slice's share of 0.6%. These are the flow's
estimates, fed at the M6 supply pins.

Sign-off judges the drop at the workload's power, and there the SRAMs draw
more than planned: their Liberty view gives 4.8 mW each on the workload, and
sign-off adds the 1.2 mW of the limits to it, so the slice draws 57.5 mW at
TT. At that power the drop is 1.27% on VDD and 1.05% on VSS (a run with the
bench's file list completed, recorded in Slice to GDS), worst in the middle of
the east column's south SRAM. Each SRAM is fed through 14 um of 0.504 um M5
strap from the ring and from the M6 pair between the rows, and that strap
carries most of the drop. Either the SRAM power that sign-off counts or more
M5 over the SRAMs has to change for the slice to meet its share.

Clock tree
----------

The tree is built from LVT buffers (BUFx12f at the root), with clock wires
priced on M5, and sink clusters no wider than 20 um, so that a leaf does not
reach across an SRAM column. The SRAMs' clock pins come off the clock net
before the tree is built. Each SRAM then gets a BUFx12f beside its clock pins,
driven from the net above the nearest leaf buffer, so it has as many tree
stages as its registers and its two 25 fF clock pins see a sharp edge. The run
record Slice clock tree: SRAM clocks and leaf clusters gives the trials behind
these choices.

============================ ===============
Register latency at build    131.9 to 136.9 ps
Routed register latency, SS  129.0 to 170.3 ps (mean 136.8)
Routed register latency, FF  73.9 to 103.8 ps (mean 80.2)
============================ ===============

The highest routed latencies are the SRAMs' (up to 34 ps over the mean at the
slow corner). The registers lie from 8 ps under to 24 ps over the mean at the
slow corner, and from 6 ps under to 16 ps over it at the fast one.

Timing repair and hold
----------------------

The flow times the functional mode with ``scan_en`` and ``test_mode`` left
free (a quarter of the period as input delay, as the scan ports have), so the
shift paths and the memory bypass of capture are timed and get hold repair
too. Sign-off's modes hold both by case analysis. Setup is repaired at the
slow corner with 20 ps of margin and hold at both corners with 15 ps, after
the tree and again on the global routes. The margin covers the difference
between the estimates and extracted wires and the 5 ps of hold that flat timing
of the whole hierarchy must keep (see Hold margin across the hierarchy).

Most hold cells sit on the paths from input ports, whose minimum input delay
is 0 at the mean clock arrival, and on the SRAM inputs. The hold cells of the
finished slice are 878 cells and 75.8 um2, 4.11% of the standard-cell area,
against the limit of 8%. The 332 input port buffers (29 um2) are not counted
in that share.

Stages and checks
-----------------

Each stage reads the last one's database and writes its own, and make redoes
a stage only when its inputs change.

============ ======================= ==========================================
Target       Database                Stage
============ ======================= ==========================================
floorplan    1_floorplan.odb         die, SRAMs, taps, pins, scan swap, grid
place        2_place.odb, 2_place.v  global placement, chains, port buffers,
                                     trees of high-fanout nets, checks
cts          3_cts.odb               clock tree, SRAM clocks, setup and hold
route        4_groute.odb,           global route and repair, detailed route
             4_route.odb             on M2 to M6 (M1 for pin access), antennas
finish       5_final.odb             fill, DEF, netlist, SPEF, GDS
views        views/                  LEF, Liberty at SS, FF and TT, SDC
============ ======================= ==========================================

The placement stage stops on any warning while the constraints are read (a
constraint that matches nothing), on any finding of ``check_setup`` (an
unconstrained endpoint, a port without delays), on an illegal or loose macro,
on a supply pin off its net or a supply net in more than one piece, and on a
``scan_en`` tree net with more than 32 loads. The route stage starts detailed
routing only from a global route with no overflow and with setup within 24 ps
(2% of the period) and hold within 10 ps of met, at both corners.

The router cures antenna violations as it routes. The kit has no antenna
rules and no diode cell, so the antenna check after routing finds nothing, and
a violation would stop the stage. The
GDS is the final DEF with the kit's cell layouts merged in by KLayout. The
SRAMs have no layout and stay empty cells, which sign-off takes as black
boxes.

Views
-----

The views in build/prf_slice/views are written from the finished slice, each
timing model in a session of its own, so that the fast model does not take
the slow corner's delays. The models are written from a copy of the
constraints without ``set_driving_cell`` (which would count the driver into
every arc, the clock's too) and with ``scan_en`` and ``test_mode`` free, so
that they hold the arcs of every mode and the top chooses the mode by case
analysis. ASAP7 has one set of extraction rules, so one SPEF serves both
corners.

============================== =============================================
File                           Contents
============================== =============================================
prf_slice.lef                  abstract, every used layer blocked over the die
prf_slice_slow.lib             timing model at SS
prf_slice_fast.lib             timing model at FF
prf_slice_typical.lib          timing model at TT
prf_slice.v                    final netlist without taps and fill
prf_slice.spef                 extracted parasitics
prf_slice.sdc                  the functional constraints as sign-off reads them
============================== =============================================

Top die
-------

The top's die is a pair of numbers in its settings too (``DIE_SIZE``, 139.536
x 322.920 um, 45,059.0 um2 against the limits' goal of 45,060 um2). The
numbers are those that the slice's LEF and the settings below gave at RTL
freeze. The floorplan stage places the slices, strips and top region by the
same rules as before inside the fixed core, and stops when the east strip or
the top region would come out narrower than its setting, which a change of the
slice's shape or of the strips would cause. It prints the utilization of the
core, 78.63% with the four slices and the two mask SRAMs counted as macros
(33,020.8 um2) and 852.1 um2 of cells (run record Fixed outline). Figures in
the top sections come from the run recorded in runs/ as Top scan chains on the
new slice views, with the views of the finished slice of 129.546 x 62.64 um,
unless a section names another run.

The slices are stacked on the grid where their pins meet the top's tracks,
0.192 um in y (M4 and M6) and 0.048 um in x (M5). A pitch of 62.64 + 10 um is
378.3 grid steps, so it is rounded to 378 (72.576 um), which gives channels of
9.936 um. The top region sits directly on slice 0 and is 38 um tall, rounded
up to whole rows (38.088 um). Its width is that of the core.

Beside each slice a strip of rows holds the port buffers of that edge, one
BUFx2 for each pin. A strip is the 1.08 um halo of the slice and enough rows
for the buffers at 40% of their length, with an end cap at each end:

========  ==============  ==============  ==================  ==========
Edge      Pins per slice  Rows per slice  Buffers per row     Strip
========  ==============  ==============  ==================  ==========
West      256             232             1.1                 2.052 um
East      768             232             3.3                 3.606 um
========  ==============  ==============  ==================  ==========

The east strip also takes up the rounding of the slice to the M5 grid and of
the core to whole sites.

========================  ====================
Die                       139.536 x 322.920 um
Core (2.16 um margin)     135.216 x 318.600 um
Top region                135.216 x 38.088 um
Slices, from the south    x 4.224 um, y 2.304 + k x 72.576 um
========================  ====================

The mask SRAMs (8.36 x 33.6 um) stand upright at the two ends of the top
region, flush with its north edge and 5.4 um in from the sides, with their pins
facing the logic between them. Both stand half an M5 pitch (0.024 um) off the
M5 tracks. With the east SRAM's edge on a track, the router left 348 spacing
faults at its pins (the run record Top mask SRAM pins).

The broadcast registers, those that drive the slices' address, select, BIST
and reset pins, are found through the nets at the slice pins (70 for each
slice) and are placed in a region 5.4 um tall at the south edge of the top
region. Soft blockages over the channels keep the top's logic out of them, so
the channels are left to repeaters, clock buffers and repair.

Top pins and port buffers
-------------------------

Each result and operand port sits at the die edge level with the slice pin
that it joins, on the same layer: M4 in the west, M4 and M6 in the east. The
mask data ports are at the sides of the top region, the clock port is on the
north edge above the slices' clock pins, and the other 262 ports follow in name
order on M5 along the north edge.

Every port that switches has a buffer (BUFx2). The global placer puts the
buffers of the data ports into the strips, between the port and the slice
pin. ``scan_en`` and ``test_mode`` are held by case analysis in the flow's
mode, so their buffers are added by hand, and their nets are repaired with the
case analysis lifted. The first placement had no strips, and its repair
strung 4,666 buffers through the channels (the run record Top port strips).

Channel repeaters
-----------------

Every net between the top region and a slice's north edge, but the clock,
has one BUFx4 in the middle of each channel that it crosses, at the x of the
slice pin. That is 82 pins a slice, and nets to slice k cross k channels, so
there are 492 repeaters. They are placed on free sites before global
placement and kept as they are by the repair steps.

The longest of these paths is the broadcast to slice 3, about 230 um. From the
final layout at SS:

=======================================================  ==========
Path (g_port[3] rd_addr_q[11] to u_slice3/rd_addr[11])   ps
=======================================================  ==========
clock at the broadcast register                          378
register, two buffers and an inverter in the band        240
three channel repeaters and M7 over slices 0 to 2        149
arrival at the slice pin                                 767
slack against the slice's setup                          532
=======================================================  ==========

Top clock tree
--------------

The clock port feeds the ring counter and the five stagger gates, and the AXI
gate follows the top's gate. The tree builder places each slice's gate in the
channel above its slice. Its limit on skew is 40 ps, which the tool layer
passes as ``TOP_CTS_ARGS``, and the slew at the clock pins is held to 40 ps at
SS, so that the routed tree stays under the 60 ps that sign-off allows at TT.

The mask SRAMs' clock pins are taken off the clock net while the tree is
built, since the tree builder would give them a macro tree of their own. Each
SRAM then joins the net that feeds the register leaf buffer nearest to it,
behind a buffer of its own of the same cell. On the leaf itself their two pins
of 25 fF each slowed the registers' edges past the limit.

A slice's clock pin is a sink whose insertion its view gives (157 ps at SS,
98 ps at FF), so the tree reaches the slice's pin earlier and the slice's
registers line up with the top's. They still come out a little ahead, which
costs the operand outputs hold at FF while the result inputs have room. After
the tree, and again on the global routes, a BUFx2 is put before a slice's
clock pin while the result side has 20 ps (about one such cell at FF) more
hold than the operand side. The constraints are read again once the tree is
built, so that the port budgets follow it.

Top power grid
--------------

The cells have M1 and M2 rails. M5 and M6 straps run where the top has rows,
M7 straps run over everything, the slices included, and M8 and M9 carry
nothing but supply, so they are nearly filled with straps:

======  =========  =============  ===========================================
Layer   Width      VDD/VSS pair   Role
======  =========  =============  ===========================================
M5      0.12 um    2.16 um        rows of the top region, channels and strips
M6      0.288 um   4.32 um        same; kept a halo away from the slices' sides
M7      0.544 um   4.32 um        over everything; joins the slices' M6 pins
M8      1.6 um     5.2 um         spreads the current across the die
M9      1.6 um     5.2 um         under the bumps
======  =========  =============  ===========================================

The M6 straps stop a halo short of the slices' sides because the slices' M6
operand pins face the strips there. With the straps running up to the slice
edge, the router left 231 shorts at those pins, and with no M6 in the strips at
all the strips' rows were fed by their M5 straps alone and dropped 15%. The
cuts between M6 and M9 keep the kit deck's spacing (0.078, 0.08 and 0.114 um),
and M8 and M9 get the extraction rules' resistance (the run record Top power
grid).

The bumps are on a 50 um grid centred on the die, two columns by six rows, VDD
and VSS alternating in both directions. A bump's pad (16 um) lies over three
M9 straps of its net, and each of them is a supply pin under the pad.

The top's share of the drop is 1.8%, bump to slice pin, at the peak
workload's power. The flow's own analysis takes the typical corner, an input
activity of 0.5 (random data), 1.8 mW for each mask SRAM and 28 mW for each
slice. The slice figure is an estimate: 18.5 mW of the slice's placed cells at
an input activity of 0.5 and 8 x 1.2 mW of SRAMs. The analysis feeds each pad
over its straps and puts each slice's power on one point of its supply pins,
which overstates the drop there:

======  ===========  ===========  ==============================
Net     Worst drop   Share        Worst place
======  ===========  ===========  ==============================
VDD     12.2 mV      1.74%        u_slice3
VSS     11.0 mV      1.57%        u_slice3
======  ===========  ===========  ==============================

Sign-off feeds the grid at points every 4 um along each strap under a pad,
105 points for VDD and 90 for VSS. The finish stage writes them to
build/prf_top/final/power_sources.toml, and they stand under ``[power]`` in
the top's sign-off configuration. They move with the die, so the finish stage
compares the two before it writes anything else and stops while they differ;
the file is then copied into the configuration.

Top scan chains
---------------

All chains of the design must be within 5% of each other and hold at most
800 flops. With 2,390 scan flops in each slice and 1,375 in the top (its
netlist has 1,380 flops, five of them the ring counter that is never scanned),
the 10,935 scan flops make fifteen chains of 729. Full slice chains of 729
leave a partial chain of 203 in each slice. The netlist joins whole slice
chains port to port (top chain 3k + c is slice k's chain c) and the partial
chains in pairs, slice 3 into slice 2 on chain 12 and slice 1 into slice 0 on
chain 13. One chain through all four partial chains (812 flops) would be over
the limit. The length is a setting of the slice, and it has to be worked out
again whenever synthesis changes a flop count.

The placement stage stitches the top's own flops after the first global
placement (``flow/top_scan_stitch.tcl``). It follows every chain from its scan
input, through repeaters and the slices' chains, and finds the three that do
not reach their scan output: 12 and 13 end at the open output of slice 2's and
slice 0's partial chain, and 14 at its own scan input. The lengths of the slice
chains come from the slice's chain definition. The open chains share the top
flops so that each comes to the same length, (1,375 + 4 x 203) / 3 = 729, which
leaves 323 top flops for chains 12 and 13 and 729 for chain 14. The flops are
taken in a serpentine over strips 6 um wide, west to east, and cut in chain
order 14, 13, 12, so chain 14 takes the west of the top region and the two
paired chains meet top flops nearer to the slices' scan pins (x of about 90 um).
Each run starts at the end nearer to its chain's open end. The last flop
drives the buffer of the scan output, which the tie cell of the netlist fed
before, and chain 14's scan input gets a port buffer of its own.

============  =====================================  ======
Chains        Contents                               Flops
============  =====================================  ======
0 to 11       one full slice chain each              729
12            slice 3 partial, slice 2 partial, top  729
13            slice 1 partial, slice 0 partial, top  729
14            top                                    729
============  =====================================  ======

Every chain crosses shift groups only from a later group to an earlier one:
slice 3 to slice 2 and slice 2 to the top on chain 12, slice 1 to slice 0 and
slice 0 to the top on chain 13. Slice 2's pulse comes 6 ns after the top's, so
its crossing into the top has 4 ns of setup and 6 ns of hold at the tester's
500 MHz. No chain ends on a synchronizer's first stage, since the design has
none.

Each level has a chain definition, in the format of the chain check (see the
checks document, Chain check and chain definition). The slice's
(build/prf_slice/views/prf_slice.chains, ``make chains-slice``) is traced from
the slice's netlist view. The top's is written by the placement stage and
again by the finish stage from the final database
(build/prf_top/final/prf_top.chains), with a segment line for each slice
chain. Both equal the definitions that the chain check traces from the final
netlists.

Hold repair on the routed top
-----------------------------

Hold is repaired on estimated wires after the tree, with 17 ps of margin, and
on the global routes with a margin just under zero, in the functional mode with
``scan_en`` and ``test_mode`` held. Two stages after detailed routing then
repair every end under 15 ps on the extracted wires (``flow/top_eco.tcl``): one
in the functional mode, and one in shift, where ``scan_en`` and the scan inputs
are timed from the ring counter's clock and the chains from the shift clocks,
which the earlier repairs never see. Each reads the extracted parasitics and
then the constraints, so that the port budgets count from the clock arrivals
of the routed wires. The hold uncertainty is raised by the 15 ps while the
repair runs with its own margin just under zero, so the ends under 15 ps are
repaired and no other end is padded. The stage then routes the changed nets
again. Where the router cannot reach a pin past the wires that it kept, the
nets of the cells within 1 um of the fault are taken up and routed again, for
at most four rounds, and the stage stops if any fault is left.

The global routes read the operand outputs' hold about 12 ps under what the
extracted wires give, so any margin there pads those ports. With 15 ps on the
global routes the stage added 1,243 buffers, 1,191 of them on operand ports,
and the top's hold buffers came to 9.5% of its cell area, over the 8% limit.

Hold margin across the hierarchy
--------------------------------

The flat timing check must find at least 5 ps of hold at FF in every mode,
with the constraints' 8 ps of hold uncertainty. The top's flow times the
slices by their views, and at the slices' pins the views agree with flat
timing. On the layouts that the run record Hold margin across the hierarchy
starts from, in one-corner sessions at FF, the ends fed by registers on either
side (the broadcast, BIST and reset pins) read within 0.3 ps of flat timing,
and the worst of them, u_slice3/bist_fail, 1.2 ps better in the view.

The port budgets are what differ. They count from the mean clock arrival at
the registers, and in flat timing that mean takes in the slices' 9,560
registers as well as the top's 1,380. The slices' registers get the clock
earlier, so the mean comes 8.4 ps earlier at FF (183.7 ps against 192.1 ps on
the slices' views). Every input on ``core_clk`` then arrives 8.4 ps earlier
and every output is strobed 8.4 ps earlier: hold from the input ports into the
top's registers and the slices' result pins reads about 8 ps worse in flat
timing, and hold at the operand outputs about 8 ps better. The worst flat end
was ``mask_wb_data[22]`` into ``u_mask.stage_data_q[22]`` at -4.4 ps, where
the top's own timing gave +4.1 ps. In shift the budgets count from
``test_clk`` and ``shift_clk_top``, whose registers are all the top's, so both
read the same.

The margin of the routed top's repair is therefore the 5 ps floor, the 8.4 ps
of the mean's shift and about 1 ps for the flat check's two-corner session
(0.3 ps under a session of one corner) and the change of clock arrivals that
the repair itself causes, rounded up to 15 ps. The tree's stage works on
placement estimates, which read about 2 ps more hold than the global routes,
so it takes 17 ps. The slice keeps its 15 ps: flat timing reads its own ends
within 0.5 ps of the slice's own run (14.7 ps at FF), and its result pins, fed
from the top's ports, at 14.2 ps.

In the run recorded as Hold margin across the hierarchy, flat hold at FF came
to 8.6 ps in func and capture and 14.7 ps in shift. The top's hold buffers are
3.57% of its cell area, almost all of them on the paths from the input ports
into the request, write-back tag and mask data registers.

The top's clock tree across the levels
--------------------------------------

The derivation above holds for releases 1.2 to 2.2. In them the slices' registers get the
clock earlier than the top's, 16.2 ps at FF and 34.4 ps at SS on release 2.1's grade top,
and the margins pay for it (run record Clock alignment 1). The grade's second top base
(``prf_top_1ghz_base2``) puts the two on one instant instead and takes the margin back.

The tree builder takes a slice's insertion from its model's ``max_clock_tree_path``, at SS,
the first corner that the stage loads. That figure is the slice's latest register (147.6
ps at SS and 91.8 ps at FF at a sharp edge), while its registers' mean late arrival is
129.5 and 78.4 ps, so a tree balanced to it brings the slices about 18 ps early at SS.

The tree stage of the base reads run-time copies of the slice's models whose clock tree
tables give the mean late and early arrival of its registers at each input transition,
measured on the routed slice, plus about one and a half buffer levels (26 ps at SS, 18 ps
at FF), so that every slice comes out of the tree early rather than late (``make
b2-tree-views``). One level (20 and 12 ps) served until the tie orders' clock gate joined
the top's tree, after which slice 0 came out 6.7 ps late at FF and stayed 4.7 ps late on the
final layout (run record Tie orders per bank).
Every other stage reads the models as released, and the copies are never handed off.

The tree builder still places a sink anywhere within its skew limit and adds buffers in
whole levels, so each slice's branch is then trimmed against the register means. A slice's
mean is the arrival at its clk pin plus the slice's own mean behind the pin at that pin's
transition, and the top's is the mean of its core clock registers that the port budgets
count from. The trim (``flow/slice_clock_align.tcl``) runs three times:

==========================  ================================  =====================
Wires                       Steps                             Aim at FF, SS (ps)
==========================  ================================  =====================
after the tree, estimated   branch buffer size, one delay     -10, -14
                            buffer
global routes               branch buffer size                -6, -9
routed, extracted, before   branch buffer size, one delay     0, 0
the routed hold repair      buffer of four cells
==========================  ================================  =====================

The branch buffer is the tree's buffer between a slice's stagger gate and its clk pin,
which drives that pin alone. On the routed base its eight sizes (BUFx4 to BUFx24) span
about 7 ps at FF, 1 to 3 ps apart, and the delay buffers (BUFx2 in RVT and LVT, BUFx3 and
BUFx4 in LVT) add 8 to 13 ps in front of it. The last trim runs on the extracted wires
because routing moved the top's registers by 5 to 8 ps against the global routes' estimate,
and the global routes read a new connection without its wire. Every step only delays a
slice, so the earlier trims aim early. An earlier version also took a late slice's gate up
the tree, but that left 144 um of unbuffered clock wire to slice 3, on which sign-off's
extraction and the flow's read 7.6 ps apart, and the hand-off Liberty of slice 3's outputs
missed sign-off by 8.3 ps (run record Clock alignment 2). On the final layout the slices'
means come within 2.2 ps of the top's at FF and 7.5 ps at SS:

========================  ==========  ==========  ==========  ==========
Registers' mean (ps)      FF          vs top      SS          vs top
========================  ==========  ==========  ==========  ==========
top core clock (1,346)    196.3                   322.2
u_slice0                  198.5       +2.2        325.5       +3.3
u_slice1                  194.1       -2.2        314.7       -7.5
u_slice2                  196.0       -0.2        325.7       +3.5
u_slice3                  195.4       -0.8        320.5       -1.7
all four (9,696)          196.0       -0.3        321.6       -0.6
========================  ==========  ==========  ==========  ==========

The targets are 4 ps at FF and 10 ps at SS. At FF the flat reference then moves by the
slices' share of the core clock registers (9,696 of 11,041, 0.88) times the offset, at most
3.5 ps. With the flat check's two-corner session (0.3 ps) and sign-off's extraction against
the flow's (about 0.8 ps), a port class may read up to 5 ps apart in flat and top timing,
the limit of the hold-by-class check. On the base the worst class reads 0.66 ps apart.

The margins follow. Flat hold at FF must keep 5 ps. Flat timing reads the port classes
0.3 ps worse than the top's own timing on the aligned tree of the margin runs (0.66 ps on
the final layout), and the flat check's two-corner session reads another 0.3 ps, which
makes 5.6 ps on the routed design, rounded to 6 ps. The tree stage works on placement
estimates, which read hold 2.5 ps better than the global routes, so it repairs to 9 ps.
One margin serves every end, since no class was measured to need more. The grade's top
took 21 and 19 ps (run record Clock alignment 3).

SLVT stays out of every repair of the base, and the tree stage swaps what synthesis left
for LVT where 20 ps of setup at SS stay (``flow/vt_recovery.tcl``). On the grade the
placement's timing-driven repairs had taken the top from 79 SLVT cells to 431.

Top stages
----------

============= ============================= ==========================================
Target        Database                      Stage
============= ============================= ==========================================
floorplan-top 1_floorplan.odb               die, slices, mask SRAMs, broadcast band,
                                            taps, pins, scan flops, grid, bumps
place-top     2_place.odb, prf_top.chains   port buffers, channel repeaters, global
                                            placement, chains, repair
cts-top       3_cts.odb                     clock tree, SRAM clocks, slice clock
                                            delays, setup and hold
route-top     4_groute.odb, 5_route.odb     global route and repair, detailed route
eco-top       5_eco_func.odb,               hold on the routed design, functional
              5_eco_shift.odb               mode and shift
finish-top    6_final.odb, final/           feed point check, fill, DEF, netlist,
                                            chains, SPEF, timing, drop, GDS
============= ============================= ==========================================

The slice's chain definition (``make chains-slice``) is a prerequisite of the
placement stage.

ECO 1
-----

Release 1.2 changes the top's RTL after its layout was signed off, so the change is made
on the routed database of release 1.1 and not by a new layout. The release's RTL,
constraints and scripts stay as they are, and make still builds release 1.1's databases.
``eco/prf_top_eco1.rtl.patch`` and the bench's patch are applied to a copy of the sources in
build/eco1/src (``make eco1-src``), and the copy's RTL is synthesized by the release's
script and constraints.

``scripts/eco_cone.py`` finds what the patch changes. It simulates the release's final
DEF and the new netlist with the cells' Liberty functions on 4,096 random values at every
register, macro output and input port, matched by name, and compares the next value of
every register, macro input and output port. The changed ones, and every register that
only the new netlist has, are the patch. Their fan-in cones are copied from the new
netlist down to nets that the routed design already carries (register and macro outputs,
ports, and any net with the same value on every sample that switches both ways on at least
2% of them), choosing the copy nearest to the register. A net that switches more rarely is
never reused, since random values can't tell it from another one. The comparison rests
on samples, so the sign-off command's equivalence check of the final netlist against the
resynthesized one is what proves the patch. For ECO 1 it found the three
``u_status.replay_count_q`` registers changed and ``u_status.refuse_q`` new, and wrote 15
gates, the flop and 23 cells of the old cones that might die.

The ECO's stages run in build/eco1/pnr:

============= ============================= ==========================================
Target        Database                      Stage
============= ============================= ==========================================
eco1-cone     eco1_edits.tcl                the patch, from the new netlist and the
                                            release's final DEF
eco1-patch    5_route.odb                   from the release's 6_final.odb: fill
                                            taken out, the patch applied, dead cells
                                            swept, new cells placed with every start
                                            cell locked, the new flop on a leaf of its
                                            registers' tree and on the nearest chain,
                                            incremental global and detailed routing
(none)        5_eco_func.odb,               the release's hold repair on the routed
              5_eco_shift.odb               design, with its margins
eco1-layout   6_final.odb, final/           the release's finish stage: fill, DEF,
                                            netlist, chains, SPEF, timing, drop
eco1-gds      final/prf_top.gds             the release's GDS merge
============= ============================= ==========================================

A new cell starts at the mean place of the placed cells on its nets, new cells following
the old ones over 20 rounds, and the detailed placer then moves only the new cells. A new
flop takes its scan twin from the scan swap's map, its clock from the leaf buffer nearest
to it among the leaves of a register that shares its clock in the new netlist, and its scan
enable from the flop on that leaf. After placement it goes onto the chain of the nearest
scan flop of that tree, just ahead of it. The nets whose pins changed lose their wires and
are routed again. Where a routing fault is left, the nets that the router names at it are
routed again first, and then every net of the cells within 1 um of the faults that remain.
Taking up every net around the faults at once, as the release's hold stage does, rewired
1,385 nets; naming them first left 859. The router also reworks wires of neighbouring
nets that the ECO did not touch, and the ECO's sign-off records how many nets were
rerouted in all.

1.0 GHz speed grade
-------------------

The 1.0 GHz grade is built by the same scripts as release 1.2. Its settings
(``flow/prf_slice_1ghz.vars.tcl``, ``flow/prf_top_1ghz.vars.tcl``) read the
release's and then change what the grade needs, which is the slice's route
start limit and the SRAM and slice powers of the drop estimates. The top's
synthesis and layout also read a constraint file that times func and capture
together (timing constraints, Speed grade at 1.0 GHz). Figures come from the
run records Speed grade 1 and Speed grade 2.

**Floorplan.** The outline is release 1.2's. The slice's SRAM columns, pins
and power grid and the top's slice places, port strips, broadcast band, mask
SRAMs and grid are those of release 1.2 as well, since the same scripts place
them from the same settings. The slice's netlist has 9,413 cells against the
release's 9,411, and the floorplan stage puts it in the core at 48.00%, inside
the 47% to 49% band (run record Speed grade 1):

========================================  ===========================
Slice core                                125.226 x 58.320 um
Standard cells (scan flops in)            1,632.6 um2
SRAM outlines                             1,872.6 um2
Utilization at the floorplan              48.00%
Cell area at 49%                          1,706.0 um2, 4.5% more
========================================  ===========================

The band leaves room for about 4.5% more cell area than release 1.2's, so the
grade has to find its speed in placement and repair and not in a larger
netlist (design review, row G3).

**Clock tree.** The trees have the release's structure and settings, and none
of them depends on the period. The slice's tree is built from LVT buffers with
wires priced on M5, each SRAM hangs on a buffer of its own, and the top keeps
its balancing of each slice's clock pin, with the slice's insertion from its
view and a BUFx2 before the pin while the result side has 20 ps more hold than
the operand side. The trees are built on the grade's own placement, so their
insertion delays are its own (integration notes, 1.0 GHz speed grade).

**Margins.** The flow repairs setup with 20 ps of margin in the slice and
10 ps at the top. The margins cover the difference between the flow's
estimated wires and the extracted ones, which does not shrink with the clock,
so the grade keeps them. The hold margins are 15 ps in the slice, and 17 ps
after the tree and 15 ps on the routed design at the top (21 and 19 ps on the base with
spare cells, Spare cells below). They are made of the
5 ps floor that flat timing must keep at FF, the 8.4 ps by which the mean
clock arrival moves in flat timing, and about 1 ps for the flat check's
two-corner session and for the clock arrivals that the repair itself moves
(Hold margin across the hierarchy). None of these terms depends on the period
either.

The slice starts detailed routing only from global routes on which setup
misses by at most 2% of the period and hold by at most 10 ps. 2% of 1,000 ps
is 20 ps, so ``ROUTE_START_SETUP`` is -20 ps in the grade (-24 ps at
1,176 ps). The top keeps its limit of 59 ps of negative setup slack at global
route. It only stops a run that is far from closure, as the first try with an
input delay on ``test_mode`` was (run record Speed grade 2, -265.3 ps).

With these margins both levels pass sign-off's slack check, and the flat
design keeps more hold than its floor (run record Speed grade 2):

===========================  ===============  ===============
Timing                       Setup at SS      Hold at FF
===========================  ===============  ===============
slice, sign-off              +86.5 ps         +12.2 ps
top, sign-off                +87.8 ps         +14.9 ps
flat, func                   +76.6 ps         +14.2 ps
flat, capture                +41.7 ps         +14.2 ps
flat, shift                  +122.3 ps        +14.2 ps
===========================  ===============  ===============

**Why nothing else changed.** ``make g1-path-classes`` sorts the worst setup
path of every endpoint at SS into a class by its start and end and gives the
period that each class reaches. In the first run every functional class
fitted 1.0 ns, and the only miss on the routed layouts was the mask BIST's
compare in capture, which the top's flow had never timed (run record Speed
grade 1). Once the top's flow times capture, every class fits at both levels
and in the flat design. The table gives the worse of func and capture for each
class, from the routed layouts of run record Speed grade 2. The memory bypass
and the SRAM read reach 705 ps and 493 ps at most and are left out.

=================================  ==========  ==========  ==========
Class                              Slice       Top         Flat
=================================  ==========  ==========  ==========
BIST compare (capture)             952 ps      899 ps      958 ps
Grant in R+1                                   923 ps      923 ps
Core ports, requests in            528 ps      913 ps      917 ps
Core ports, results in             844 ps      897 ps      901 ps
Core ports, operands out           864 ps      869 ps      863 ps
AXI and its reset                              876 ps      876 ps
Crossbar                           858 ps                  858 ps
Broadcast to slice 3                           640 ps      641 ps
=================================  ==========  ==========  ==========

No path called for a change of the floorplan, the clock trees or the cells'
threshold voltages, so none was made. The grant, at +76.6 ps in flat timing,
is the path to watch (design review, row G5).

Spare cells
-----------

The 1.0 GHz grade's base carries spare cells, so that a later functional change can be
made in metal only, by cutting and adding wires and vias between cells that are already
in place. Release 1.2 has none (integration notes, Spare cells).

**Cluster.** The spares come in clusters, each a small set of cells for the changes that
this design is most likely to need. Counter and register fields (the four counters,
CONFIG, STATUS and ERROR) take an XOR2 and a NAND2 for a carry or a toggle and a scan flop
for each new bit. Select decodes (read and write selects, operand selects) take NAND2,
NOR2 and inverters. Status and error flags take AOI22 and OAI22 for a set or a clear term.
BIST control takes a two-input mux, which the kit lacks, so an AO22 with one of the
inverters stands in for it. Two buffers, one of them a BUFx4, drive a new net or repeat a
long one.

=============  ========================  =====  ===============
Role           Cell                      Count  Area (um2)
=============  ========================  =====  ===============
inverter       INVx1_ASAP7_75t_L         4      0.175
NAND2          NAND2x1_ASAP7_75t_L       2      0.175
NOR2           NOR2x1_ASAP7_75t_L        2      0.175
AOI22          AOI22x1_ASAP7_75t_L       1      0.146
OAI22          OAI22x1_ASAP7_75t_L       1      0.146
XOR2           XOR2x1_ASAP7_75t_L        1      0.175
mux (AO22)     AO22x1_ASAP7_75t_L        1      0.131
buffer         BUFx2_ASAP7_75t_L         1      0.073
repeater       BUFx4_ASAP7_75t_L         1      0.102
scan flop      SDFHx1_ASAP7_75t_L        2      0.729
ties           TIELOx1, TIEHIx1          2      0.087
cluster                                  18     2.114
=============  ========================  =====  ===============

The cells are the kit's x1 sizes (BUFx2 is its smallest buffer), since the smaller xp
sizes are dont_use in this flow. The scan flop is SDFHx1, as every register of the design
is after the scan swap. The flow lists SDF* as dont_use only so that synthesis and repair
never pick a scan flop themselves, since the scan swap and the spare cells place them by
script. Everything is LVT, like the rest of the logic. A metal-only change
can't change a cell's threshold voltage, and at 1.0 GHz a new gate is more likely to need
speed than to save leakage. A cluster in a channel of the top has no flops (16 cells,
1.385 um2), because a flop there would be clocked far from every register group.

**Insertion.** The floorplan stage inserts the spares (``flow/spare_cells.tcl``), in a
configuration whose settings name them (``flow/spare.vars.tcl``, sourced by the grade's
settings). We chose the floorplan over a kit-cell wrapper in an RTL patch because the
number and the places of the clusters follow from the rows, the macros and the taps,
which exist only once the floorplan is drawn. The RTL keeps to the function, synthesis
would remove cells and registers with constant inputs unless each were kept by hand, and
the grade's copy of the sources needs no patch. After the taps and pins, the stage writes
its DEF, ``scripts/spare_plan.py`` plans the clusters on the free sites, and the stage
creates the cells under names ``spare_<cluster>_<role>``, places them FIRM and connects
them. The gates and ties get a dont-touch so that repair leaves them alone. The flops can't
have one, because the chains, the clock tree and hold repair must connect them later. The
own spare check compares every spare of the final DEF with the floorplan's (name, cell,
place and orientation).

**Coverage and count.** Every standard-cell site must lie within a set Manhattan distance
of the centre of a complete cluster: 20 um in the slice, 25 um in the top region (the
rows above slice 0) and 35 um in the top's channel area (the rows between the slices and
the port strips beside them). A Manhattan circle is a square turned by 45 degrees, and
such squares tile the plane on a lattice whose pitch is the radius. The plan lays that
lattice at two pitches (the radius and 0.9 of it) and 72 offsets each, moves each point to the
nearest free place where a cluster fits, adds clusters where sites are left uncovered,
drops any cluster that the others make redundant, and keeps the offset with the fewest.
It then replaces pairs of neighbouring clusters wherever one cluster covers their sites.
A cluster takes two to twelve rows, narrower where the rows are narrow, so that one fits
the 0.76 um of free row in the port strip west of the slices.

=========================  ======  ========  =====  =========  ===========
Region                     Radius  Clusters  Cells  Area       Worst site
=========================  ======  ========  =====  =========  ===========
slice                      20 um   17        306    35.9 um2   19.95 um
top region                 25 um   9         162    19.0 um2   24.11 um
channels and port strips   35 um   16        256    22.2 um2   34.99 um
=========================  ======  ========  =====  =========  ===========

The plan expected about 16 clusters in a slice and about 20 in the top. The slice's
height of 58.3 um is just short of three lattice pitches, so its corners take an extra
row of clusters. At the top the port strips set the count. A strip is 1 um (west) or
2.5 um (east) wide and as tall as a slice (62.6 um), and the middle of a strip lies 31 um
from the nearest channel, so most strips need a cluster of their own.

**Share.** The spares take 1.9% of the slice's standard-cell area and 2.5% of the top's,
against a limit of 3% (own spare check on the final layouts, run record Spare cells 1).
The slice's floorplan stage checks its utilization band again with the spares counted,
48.49% against 47 to 49% (48.00% for the netlist alone).

**Ties.** Each cluster has its own TIELO and TIEHI, and no spare input is tied straight
to a rail, so a change cuts and adds only wires and vias. The inputs of the NAND2s, the
AOI22 and the AO22 are tied high, every other input low, the flops' D included (12 pins
high, 18 low in a full cluster). The router reports that it would split ties with that
many pins and leaves them, which the dont-touch asks for. Liberty sets no
fanout limit, and sign-off's electrical check passed.

**Flops.** A spare flop has D tied low and SE on ``scan_en``, and the chains take it by
placement like every other flop, so a register built on it later is already scanned and
no chain definition changes. The 34 spare flops of each slice and the 18 of the top
lengthen the chains to 739 flops in every slice chain and 739 to 741 at the top. In the
slice the flops hang on the clock port's net, which has no gate. At the top a cluster of
the top region takes ``top_clk`` (the top's stagger gate), except where its centre lies
within 25 um of the centroid of the AXI pins, where the AXI registers stand. That cluster
(t06, 4.5 um from it) takes ``axi_clk``, so that a new configuration bit is timed like the
others. The clocks are connected before the tree is built, so the tree balances them with
the rest.

**Hold at the top.** With release 2.0's hold margins (17 ps after the tree, 15 ps on the
routed design) the base with spares kept sign-off's hold, but flat timing read the top's
input ports 12.6 ps worse than the top's own timing (``req_tag[36]``, 3.1 ps against
15.7 ps at FF), where the margins allow for 8.4 ps (Hold margin across the hierarchy). The
slices' registers now get the clock 7.3 ps earlier than in release 2.0's grade, which
moves the mean arrival of flat timing earlier. The grade's top therefore repairs hold to
21 ps after the tree and 19 ps on the routed design, and flat hold is 7.0 ps at FF. It
costs hold buffers, 7.15% of the top's cell area against 4.90% in release 2.0's grade and
the limit of 8%, and setup repair then took 3.1% of the top's cells to SLVT (run record
Spare cells 1).

The picture shows the clusters (green) over the final top and slice.

.. image:: ../runs/img/spares.png

ECO 2
-----

ECO 2 adds BIST_STATUS.REFUSED and the ID revision to the 1.0 GHz grade (interface
specification, BIST and Register map). It is the first change made on the grade's spare
cells, and it is made in metal only on release 2.1's routed top: no cell is added, removed,
moved or resized, the slices and their views are release 2.1's, and so are the top's
ports, pins, outline, chains and clock tree. ``eco/prf_top_1ghz_eco2.rtl.patch`` and the
bench's patch are applied to a copy of the grade's sources after ECO 1's (``make
eco2-src``), and the copy's top is synthesized by the grade's script.

**Cone.** ``scripts/eco_proof.py`` builds one logic graph of the grade's final netlist and
the new netlist over their common cut (ports, register outputs and the slices' and SRAMs'
outputs, matched by name, with ``scan_en`` low and the spare cells left out) and decides
every register input, macro input and output port by a SAT proof. Of 6,257 sinks 6,254 are
equal, ``rdata_q[0]``, ``rdata_q[1]`` and ``rdata_q[3]`` of ``u_axi`` changed, and
``u_bist.refused_q`` is new, with no proof undecided. Random samples would most likely have
missed the three read bits, since they differ only when a read of ID or BIST_STATUS is in
flight. The new netlist's cone, cut at nets proven equal to base nets, maps onto 46 spare
cells, because synthesis rebuilt the read multiplexer around the new bits. Its taps reached
174 um and the REFUSED path missed setup by 1.0 ns on estimated wires. The patch is therefore
written over the base's own nets (``eco/prf_top_1ghz_eco2.patch``): the old next value of
each read bit with one term for ID or BIST_STATUS, from the base's decode of a taken read,
and the REFUSED register's next value from the core reset, the clear of DONE, BUSY and the
eight request valids. The same script maps these functions onto the spare types and proves
the patched base equal to the new netlist at all four sinks, so a wrong function fails the
step.

**Spares.** The cover counts the four-input cells and the XOR2, of which a cluster has one
each, as 2.5 cells, so that the patch stays within the nearest clusters. It takes 23 gates
(7 INVx1, 6 NAND2, 7 NOR2, 2 AO22 and 1 AOI22) and one spare flop for ``refused_q``.
``scripts/eco_spare_assign.py`` finds the spares by name (``spare_*``), takes the flops
only where their clock comes from the top's gate (``top_clk``), and gives each cell the
free spare of its type nearest the nets it taps and the cells it shares nets with,
measured to the routed wires of each tapped net, then moves and swaps cells while that
shortens the total. The patch uses 24 spares in five clusters of the top region:

=======  ================================  ===========================================
Cluster  Spares                            Logic
=======  ================================  ===========================================
t07      2 NAND2, 2 NOR2, 2 INV            five of the arbiter's request valids
t01      1 NAND2, 1 NOR2, 1 INV            the sixth valid, mask request valid 0
t04      2 NAND2, 2 NOR2, 2 INV, 1 AOI22,  mask request valid 1, REFUSED's next value
         1 AO22, flop_1                    and the register, the ID decode, bit 0
t00      1 NAND2, 2 NOR2, 1 INV            bit 3 (BIST_STATUS)
t03      1 INV, 1 AO22                     bit 1
=======  ================================  ===========================================

The AXI cluster t06 is left out (``E2_AVOID`` in ``mk/eco2.mk``). Its cells lie under the
input wire of ``axi_awaddr[4]``, and with the read decode on them sign-off read that port's
hold 0.6 ps later at SS by coupling, which the hand-off Liberty model does not carry, so
the models' comparison with sign-off went from 4.7 to 5.3 ps against its limit of 5 ps
(run record ECO 2). Every other spare, the unused flops among them, stays on its ties, so the clusters that the
patch did not touch still cover the rows (``make eco2-check-spares``).

**Loads.** No cell moves, so each tap costs the wire from the tapped net to its spare and
the spare's input pin, 0.173 fF/um and about 0.5 fF at SS. The assignment reports each tap's
reach and load and fails one over 10 fF. The 23 taps on 19 nets reach 3.6 to 47.3 um and add
1.2 to 8.8 fF (run record ECO 2). The arbiter's valids lie on the one-cycle grant path, whose
flat slack in release 2.1's grade is 76.6 ps. The proof found no net equal to their OR off
that path, so five of them are tapped by a gate of t07, 3.6 to 6.9 um away, and the sixth
from its buffered copy (``net5410``) by t01, 17.6 um away. The mask request valids are not
arbitrated and feed only the mask engine's pipeline, so they are tapped where they are
(25 and 47 um). The read decode taps the address after its port buffers and the base's
decode nets (a taken read, a mapped address, the BIST_STATUS select), never a port net.

**Timing before routing.** ``make eco2-preroute`` times the start and the patched database
with estimated wires in each mode, setup at SS and hold at FF, through every used spare and
through the old loads of every tapped net. A new path must keep 0 ps of setup and 19 ps of
hold (the top's routed hold margin), and a tap may cost a grant path at most 20 ps. Every
new path met in func, capture and shift (setup at least 286.9 ps, hold at least 38.2 ps),
and the taps on the grant path cost 9.9 to 19.0 ps there, so no spare buffer was needed
for delay.

**Routing.** The router's detailed route reworks the wires of nets near every net it routes
on the whole database, and that, not global routing or the later stages, is why ECO 1
rewired 858 nets for 37 (``make eco1-reroute-causes``; run record ECO 2). ECO 2 therefore
routes its changed nets alone (``flow/top_eco2_route.tcl``). ``scripts/eco_splice.py``
writes a scratch copy of the patched DEF in which every other net is a special net with
its own shapes, which the router keeps as they are, and the changed nets have no wires.
The router routes those nets there on the base's layers and grid, and stops on any routing
fault, and the splice copies their wires into the patched DEF, checking that every other
statement equals the start's. The 53 changed nets are the 19 tapped nets, 23 new nets, the
new register's output net and the tie nets of the five clusters, whose inputs left them.
They routed in 19 s with no fault, and sign-off counts 53 nets rerouted.

The ECO's stages run in build/eco2/pnr:

================ ============================= ==========================================
Target           Database                      Stage
================ ============================= ==========================================
eco2-cone        cone/eco2_cone.json           the sinks by proof, the patch mapped and
                                               proven
eco2-assign      eco2_edits.tcl                the spares chosen, tap loads
eco2-patch       5_eco2_patch.odb              the edits on release 2.1's 6_final.odb
eco2-preroute    preroute_*.txt                setup and hold on estimated wires
eco2-route       5_eco2_route.def              the changed nets routed and spliced
eco2-layout      6_final.odb, final/           DEF, netlist, chains, SPEF, timing
eco2-gds         final/prf_top.gds             the grade's GDS merge
================ ============================= ==========================================

The picture shows the used spares and the rewired nets in the top region, above slice 0.

.. image:: ../runs/img/eco2-spares.png

The grade's second slice base
-----------------------------

The second slice base (``prf_slice_1ghz_base2``, settings
``flow/prf_slice_1ghz_base2.vars.tcl``) keeps release 1.2's outline and pins and holds the
late write-back stages in place (Specification, Held write-back stages). Its top is the
grade's third top base (``prf_top_1ghz_base3``), laid out with release 2.3's settings on the
new slice.

Area
~~~~

The frozen outline leaves little room: the slice's floorplan band is 47 to 49%, and with
spares release 2.1's slice stood at 48.49% of its 7,303 um2 core, which leaves about 37 um2.
For D = 4 the form built here adds four ICGx4 gates (4 x 0.306 um2), one pointer flop
(0.365 um2) with its next-value gate, and a select conversion of a few gates for each of the
six operands (about 0.4 um2 each), about 4.5 um2 in all. The 512 flops of stages 3 and 4
become the 512 entry flops. Holding every stage in place would instead rotate stage 1
through four entries per bus: two more AND-OR inputs on every one of the 768 operand bits
(about 140 um2), a four-way pick of the write source on 256 bits (about 45 um2) and a pick
in front of the BIST compare, about 190 um2, five times what is left. Synthesis of the form
built gave 9,094 cells and 3,280.2 um2 against release 2.1's 9,413 cells and 3,292.9 um2,
and the floorplan stage 47.82% of the core (48.31% with spares) against 48.00%.

Gated clocks
~~~~~~~~~~~~

The four gates each drive 128 entry flops. The tree builder balances branches behind gates
against the rest of the tree, so it needs no help: on the final slice the gated registers'
mean arrival is within 0.5 ps of the other registers' at FF and SS (``make
s2-clock-groups``, limits 10 and 15 ps). The price is a fourth level in the tree, 141 cells
against release 2.1's 83, and a later register mean behind the slice's clock pin (97 ps at
FF against 78 ps), which the top's tree views take in.

The extra level also changes how the SRAMs are clocked. Each SRAM hangs on the register
tree through a buffer of its own; at one level above the leaves it came about 12 ps after
the registers, and its 55 ps hold time then took about 300 hold buffers on bank 1's write
data. The base hangs the SRAMs three levels up, on the root's net, so that they are
clocked ahead of the registers. Their inputs have about 650 ps of setup to spare, and the
read path gains.

Hold and setup margins
~~~~~~~~~~~~~~~~~~~~~~

The slice's own registers need 10 ps of hold on the routed slice: the flat check's 5 ps,
the 4.5 ps by which flat timing read release 2.1's slice worse than its own timing did
(``u_wb_stages.stage[48]`` 12.1 against 16.6 ps), and 0.5 ps between the flow's and
sign-off's extraction. Global routing to routed moved them by less than 2 ps, so the tree
and route stages repair hold to 12 ps, against the grade's 15. Paths from the slice's inputs
are different: their budget counts from the mean clock arrival, and the routed tree put
that mean 13 ps earlier than the estimates did, so an input path repaired to 12 ps came out
at -3 ps. A repair on the routed slice's extracted wires (``flow/slice_routed_hold.tcl``)
takes them to 3 ps, which sign-off reads at 0.7 ps less and TT at 1.5 ps more.

The BIST compare of capture sets the slice's setup margin. In test mode the compare reads
the write source, and flat timing read that path 7.0 ps worse than the slice alone on one
top of this base (slice 3, 70.3 against 77.3 ps) and 13.0 ps worse on another (35.4 against
48.4 ps), since the inner skew of a slice follows the edge at its clock pin. The repair aims
at 50 ps, and LVT cells take their RVT twins where 55 ps stay in the tree stage and where
54 ps stay on the routed slice's extracted wires (40 ps for the flat check and 14 ps for
the flat reading).

Power levers
~~~~~~~~~~~~

The breakdown of release 2.1's slice (run record Power 1) put 3.82 mW in the write-back
stages, 4.25 mW in the clock network (2.67 mW of it at the registers' clock pins), 4.05 mW
in combinational logic and 0.32 mW in hold buffers. The held stages came first. The
physical levers followed, one run each (run record Power 3):

==========================================  ======================  ======================
Lever                                       Estimate                Result
==========================================  ======================  ======================
stages 3 and 4 held in place                0.6 to 1.0 mW           -0.68 mW in the unit
hold margin derived (12 ps, routed 3 ps)    0.1 mW                  -0.15 mW with the SRAM
                                                                    clock ahead
LVT to RVT where setup allows               0.1 mW, leakage         -0.14 mW, leakage -45%
sizes recovered with the slack above 50 ps  under 0.05 mW           +0.02 mW, not kept
RVT clock tree cells                        0.1 mW                  -0.10 mW, not kept
==========================================  ======================  ======================

The RVT clock tree was not kept because its delay scales between SS and FF unlike the top's
LVT tree: with it the slices came out up to 21 ps apart between corners against the top,
beyond the alignment's 10 ps at SS. Wire on the crossbar's busiest nets was not tried: the
placer weights nets by timing only. The slice ends at 23.102 mW and 2.28 uW of leakage,
0.10 mW and 0.11 uW over its goals, which stand in ``signoff/pending``.

The grade's third top base
--------------------------

The third top base (``prf_top_1ghz_base3``) is release 2.2's top laid out on the second
slice base with release 2.3's settings, its tree views measured again on the new slice
(run record Power 4). Two steps on the routed top are its own (``flow/top_recovery.tcl``,
run record Power 5).

The input budgets count from the mean clock arrival, and the new slice's later registers
moved that mean about 19 ps later, so the arbiter's request inputs lost that much setup at
SS. Those paths are short: an input buffer and one gate. The flip-flops that capture them
sit on an early leaf, so the same paths need hold buffers at FF, and the tree stage puts
them in on estimated wires, which read the paths more than 10 ps shorter than the routed
wires do. A hold buffer costs its path about 2.45 times its FF delay at SS, in every size
of the kit's buffers and delay cells, so each picosecond of surplus hold costs about 2.5 ps
of setup. No repair takes a buffer back. After the shift mode's routed repair, the hold
buffers on the worst hold path of each end under 115 ps of setup at SS (the goal's 105.3 ps
and 10 ps) come out where they can, and the rest take the fastest buffer size that still
holds. The margin is the routed repair's 6 ps and 3 ps more: on the ends so recovered,
sign-off read hold up to 1.6 ps under the flow's estimate and flat timing up to 2.4 ps,
since the removed buffers' nets are routed again after the estimate. The functional
mode's hold comes from that mode's stage, which writes its short ends to a file, because
the shift stage times only its own mode and the shift mode's repair also times the data
pins.

The repairs also leave LVT cells that release 2.3's top did not have (1.35 against 0.95 uW
of leakage in LVT logic, run record Power 4). On the extracted wires, each LVT cell outside the clock tree and
the spares takes its RVT twin where 110 ps of setup at SS stay. That is 4.7 ps above the
goal, more than the 2.6 ps by which the flow's extraction read the worst input path worse
than sign-off's. The twins share footprint and pins, so no wire changes. In the tree stage
the same swap at 115 ps had slowed the very input paths (run record Power 4), since the
routed repair then added hold buffers to them on top.

With the arbiter's tie orders the worst setup at SS moved inside the top, from the
arbiter's age and tag registers to the read ports' address registers, which sit on an
earlier leaf (run record Tie order). So the base's repairs after the tree and on the global
routes aim at 100 ps of setup at SS (``SETUP_MARGIN``), by sizes and buffers that keep each
cell's Vt (``-skip_vt_swap`` in ``SETUP_REPAIR_OPTIONS``, which no other top sets). The
flow's extraction reads these paths about 11 ps worse than sign-off's, so 100 ps in the flow
stands for about 111 ps at sign-off. On the extracted wires, after the LVT swap, cells take
smaller sizes of the same Vt wherever 100 ps of setup at SS stays
(``ROUTED_POWER_RECOVERY_SETUP_PS``), which gives back the larger cells' power. The input
paths, though, read within about 1 ps of sign-off's, and that recovery can leave them at
102 ps, under the goal. A last setup repair on the extracted wires (``ROUTED_SETUP_REPAIR_PS``)
takes every path to 114 ps where sizes and buffers can. Raising the earlier repairs'
margin to 112 ps instead cost 0.28 mW of the top's own power (run record Tie orders per
bank).

In shift the slices' result inputs are timed from the test clock's far edge to the
slice's shift clock, and their goal is 108.7 ps at SS. A routed functional hold repair at
such an input takes the smallest buffer, about 45 ps of hold at FF where a few ps were
missing, which costs about 60 ps of that setup. So the shift stage sizes the port and hold
buffers of each result input under 115 ps of setup at SS in shift
(``SHIFT_RECOVERY_SETUP_PS``). It times the hold that each size takes in its own session,
since the arrivals at FF are the same in both modes, and keeps the functional hold that the
functional stage wrote above the repair's margin and 3 ps. It takes the first size that
reaches 115 ps. The recovery of hold buffers on the functional short ends still counts a
buffer's own delay, which at the slices' result inputs is under half of what a removal
takes there, so flat timing is the check on it.
