Svir-PRF integration notes
==========================

Svir-PRF (``prf_top``) is a hard macro of 139.536 x 322.920 um that holds four hardened
``prf_slice`` partitions, the top's own logic and 34 SRAMs, and runs at 850 MHz on one
clock. These notes go beside its hand-off views. They say what the chip around it must
provide and observe, and how each view was made. The rules at the pins are in the
interface specification, and the budgets are derived in the timing constraints. Figures
name the run record under ``runs/`` that made them.

Views
-----

The views of release 1.2 come from the top of release 1.1 with ECO 1, a functional change
made on its routed database (CNT_REPLAY counts only the requests that lost arbitration, see
the interface specification, Counters and errors). The slice is that of release 1.1, and
the top's ports, pins, outline, placement and clock tree are unchanged but for the ECO's
16 new cells (one of them a flop on the top's clock tree and on scan chain 14, now 730
flops) and 12 removed ones (run record ECO 1). ``make handoff-eco1`` writes the views into
build/handoff from the ECO's final database and the slice's, then reads each one back once;
``make handoff`` does the same for the release 1.1 top (``make handoff-check``, run record
Hand-off views).
views.sha256 lists their checksums.

=================================  ================================================================
File                               Contents, and how it is made
=================================  ================================================================
``prf_top.gds``                    Layout. The flow's GDS of the top, the final DEF merged with the
                                   kit's cell layouts and with the slice's own GDS in each of its
                                   four places.
``prf_top.lef``                    Abstract, written from the final database by the router: size,
                                   every pin with its layer and shape, the bumps' VDD and VSS pins
                                   on M9, M1 to M7 blocked over the whole die, M8 and M9 blocked by
                                   the supply straps outside the pins.
``prf_top_slow.lib``,              Timing models at SS, TT and FF in the functional mode, written
``prf_top_typical.lib``,           by the router's timer from the final layout with the hand-off's
``prf_top_fast.lib``               parasitics below, one corner a session, from the constraints
                                   without their driving cells. The slices enter by their own
                                   views.
``prf_top.v``, ``prf_slice.v``     Final netlists of both levels without fill and well taps.
                                   ``prf_top`` holds ``prf_slice`` four times.
``prf_top_slow.spef``,             Parasitics of each level, extracted by OpenROAD from its final
``prf_top_fast.spef``,             DEF at each corner with the kit's rules and the platform's via
``prf_slice_slow.spef``,           resistances. The rules hold one model, so the two corners'
``prf_slice_fast.spef``            files of a level are the same. The router's own extraction read
                                   a median 9% more capacitance on the top's nets than sign-off's
                                   and put the Liberty models up to 7 ps late at SS; from this
                                   one they read within 2 ps of sign-off (run record Hand-off
                                   extraction).
``prf_top_func.sdc``,              Constraints of each mode as the timer holds them on the final
``prf_top_capture.sdc``,           layout. They source nothing. Every port budget is a plain delay
``prf_top_shift.sdc``              on a named clock, counted from the clock pin of one register of
                                   the top that sits at the mean clock arrival (``-reference_pin``).
``prf_top.chains``,                Scan chain definitions of both levels, equal to the committed
``prf_slice.chains``               ones under ``eco/handoff/`` (``handoff/`` for release 1.1).
=================================  ================================================================

The SRAMs (``fakeregfile_128x64`` in the top, ``fakeregfile_64x64`` in the slices) are the
kit's abstracts. They have no layout, so they are empty cells in the GDS, and the chip
must replace them with real macros of the same outline and pins before tape-out. Their
Liberty view is typical only, so every figure on a path through them is an estimate.

The SDC and SPEF are for timing ``prf_top`` flat with its netlists. Link both netlists
and read each slice's SPEF under its instance (``read_spef -path u_sliceK``) and the top's
SPEF at the top. The chip times the block by its Liberty models instead.

Liberty models
--------------

Each model has one cell, ``prf_top``, with 4,551 pins and VDD and VSS as supply pins.
Every input has setup and hold checks against the rising edge of ``clk``, and every
output has a clock-to-output arc from it, with three exceptions:

===================================  ==========================================================
Ports without arcs                   Reason
===================================  ==========================================================
``scan_en``, ``test_mode``           held at 0 by the functional mode's case analysis
``axi_wdata[31:2]``                  no register field reads them
===================================  ==========================================================

The arcs hold the block's delays without on-chip variation, and the checks already hold
it. Read the models with the block's derates on cell delays, 0.95 early and 1.05 late, as
the chip sets them on every cell. The AXI ports count from ``clk`` too, since the block
makes its AXI clock from ``clk`` inside. Their registers take only the edges that follow a
cycle with ``clk_axi_en`` high, so the chip times AXI paths over two core cycles for
setup and on the launching edge for hold (a multicycle of 2, hold 1), or on its own
425 MHz AXI clock. ``axi_rst_n`` also reaches ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` without a register, as the
interface specification requires, so those ports have arcs from it. The ``area`` of the
cell is the sum of its cells and macros, 16,697 um2, and the die is 45,059 um2.

Placed in a socket with the block's budgets, the models give the top's sign-off slacks
at 22 ports in all three corners to within 5 ps (largest difference 4.8 ps, ``make
handoff-compare`` in the run record Release 1.0).

Pins and budgets
----------------

The block is tall and narrow: the top region to the north and the four slices below it.
Each result and operand port sits at the die edge level with the slice pin it joins, so
the pins of a bus bit are spread over the whole height of the block. The pins are on M4
and M6 at the west and east edges and on M5 at the north edge.

=====================================================  =======================  =======  ==============
Ports                                                  Edge                     Dir      Budget
=====================================================  =======================  =======  ==============
``req_*``, ``mask_req_*``, ``rst_n``, ``clk_axi_en``   north                    in       640 ps
``wb_valid``, ``wb_tag``, ``mask_wb_valid``,           north                    in       530 ps
``mask_wb_tag``
``wb_data0``, ``wb_data1``                             west, bits 128k to       in       530 ps
                                                       128k+127 beside slice k
``mask_wb_data``                                       west of the top region   in       530 ps
``opnd_data0`` to ``opnd_data5``                       east, bits 128k to       out      590 ps
                                                       128k+127 beside slice k
``mask_opnd_data0``, ``mask_opnd_data1``               east of the top region   out      590 ps
``replay``, ``mask_replay``, ``ready``                 north                    out      590 ps
``axi_*``, ``axi_rst_n``                               north                    both     940 ps on
                                                                                         ``axi_clk``
``scan_en``, ``scan_in``, ``scan_out``                 north                    both     500 ps on
                                                                                         ``test_clk``
``test_mode``                                          north                    in       static
``clk``                                                north                    in
=====================================================  =======================  =======  ==============

Budgets are the delay outside the block against ``clk``, counted from the mean clock
arrival at the block's registers, unless noted. Inputs are assumed driven by a
BUFx4_ASAP7_75t_L and outputs loaded with 5 fF. In func and capture the scan ports have
294 ps on ``clk``, and in shift every port other than the scan ports has a quarter of its
group's 10 ns period.

Scheduler
---------

The scheduler issues up to six read requests per cycle, each a tag and a 4-bit relative
age, and reads ``replay`` two cycles later. A replayed request must be issued again, since
the register file keeps no state for it. The ages carry the fairness: a request issued again
must carry a larger age than on its previous issue, up to 15, and a request issued for the
first time must carry less than 15. Equal ages go by each bank's tie order of the six request
slots, which puts the slots granted at age 15 behind the others.

A request that is issued again in the same slot until it is granted gets its grant after at
most 17 replays by arbitration, at most 2 of them at age 15, provided that from its first
issue at 15 to its grant no other request of its bank is issued at 15 in that slot
(interface specification, Requests and replay). The slot need not stay idle meanwhile. It
can carry new requests, requests of the other bank and replayed requests of its bank below
15 in the cycles between the issues. Only a second replayed request of the same bank that
has also reached 15 must wait for the first one's grant before it goes into that slot again.

The tag and valid of a write-back come one cycle before its data (cycle W-1), and the data
follows on the same bus in W. This lead is part of the interface: without it the dependent
operand would leave one cycle late. The scheduler should never send two write-backs to one
bank (equal tag[0]) in one cycle. If it does, bus 1 is dropped, and ERROR.WB_CONFLICT and
CNT_WB_CONFLICT record it.

``ready`` is a registered output and is high only while the top and all four slices are
out of core reset. Requests, mask requests and write-back tags are taken only in a cycle in
which ``ready`` is high. Anything issued while it is low is ignored, and ``replay`` and
``mask_replay`` two cycles later carry no meaning for it. ``mask_replay`` has the timing of
``replay`` (request in R, answer in R+2). Mask requests are refused only while BIST is busy
or CONFIG.FORCE_REPLAY is set, and a refused mask request must be issued again.

BIST refuses every request and drops every write-back while it runs, about 1,300 core cycles,
and leaves every register at zero. The chip runs it only when the core's vector registers
hold nothing it needs, and only with ``test_mode`` low: in test mode the engines compare the
memory bypass data and report failures that mean nothing. Software reads the result once
BUSY has fallen; a failing slice's unit bit can already read 1 while BUSY is high (from
H+655, interface specification, BIST).

Clocks
------

``clk`` is the core clock, 850 MHz in func and capture. The AXI4-Lite master's clock is the
425 MHz clock derived from it, with its rising edges on the core's rising edges. The chip's
clock controller must drive ``clk_axi_en`` high in the core cycle before each rising edge of
that AXI clock, and low in the others, so it is high in every other cycle. The block's own
``axi_clk`` then has the master's phase, whatever the resets did. The AXI ports are timed on
``axi_clk`` with 940 ps outside the block, and ``clk_axi_en`` with 640 ps on ``clk``. The
testbench asserts that ``clk_axi_en`` alternates.

The chip balances its clock tree to the insertion delay from the ``clk`` pin to the
block's sinks. ``make clock-insertion`` measures it on the final layout with both levels
flat and each slice by its own parasitics, in the functional mode with the block's
derates. The minimum is the earliest sink's early arrival and the maximum the latest
sink's late arrival, counted from the input of the BUFx4 that the constraints put on
``clk``. That driver and its wire to the first clock buffer take 3.2 to 4.5 ps at SS and
2.1 to 2.7 ps at FF. Figures in ps, from ``make clock-insertion`` on the layouts of
release 1.0 (run record Release 1.0):

==================================  =======  ======  ======  ======  ======
Sinks                               Count    SS min  SS max  FF min  FF max
==================================  =======  ======  ======  ======  ======
top registers                       1,323    294.4   354.0   179.7   216.1
AXI gate's registers                52       294.5   344.4   180.2   208.9
ring counter (ungated)              5        319.0   363.6   192.1   218.0
top SRAMs (mask, both clock pins)   4        326.3   382.0   197.1   228.9
slice 0 registers                   2,390    287.7   364.6   174.8   223.3
slice 1 registers                   2,390    270.8   345.8   167.3   215.3
slice 2 registers                   2,390    304.0   383.5   178.5   227.6
slice 3 registers                   2,390    269.6   344.4   166.7   214.6
slice SRAMs (both clock pins)       64       285.9   394.9   177.7   236.4
all sinks                           11,008   269.6   394.9   166.7   236.4
==================================  =======  ======  ======  ======  ======

The SRAMs' clock pins load the tree by their typical view at every corner, so their rows
are estimates. In shift the same tree carries the tester's clock, and each group's
registers see it only behind their stagger gate.

Resets
------

=============  ========================  ========================================================
Reset          Minimum low               Effect
=============  ========================  ========================================================
``rst_n``      16 core cycles            core domain of the top and the slices; AXI port closed
                                         and ``ready`` low throughout; SRAM contents kept but
                                         undefined until written; CONFIG kept
``axi_rst_n``  2 AXI cycles              AXI slave and CONFIG; transfers in progress dropped;
               (4 core cycles)           vector and mask traffic continue
=============  ========================  ========================================================

Both are synchronous and active low, and ``clk`` must run and ``clk_axi_en`` alternate
while they are low. ``rst_n`` is timed on ``clk`` at 640 ps and ``axi_rst_n`` on ``axi_clk``
at 940 ps. They may be applied alone or together, in any order. After a core reset
``ready`` is high from edge A+4 of the rising ``rst_n`` (edges as the interface
specification defines them in Resets), and the first request goes in the first cycle with
``ready`` high. The first AXI transfer goes as soon as the slave raises its ready
outputs.

Test
----

Scan uses ``test_mode`` high in capture and shift, and ``scan_en`` high in shift only.
``test_mode`` low with ``scan_en`` high must never be driven.

In shift the tester drives ``clk`` at 500 MHz (2.0 ns), and the block's ring counter
passes one tester pulse in five to each of its five groups in turn: the top, then slice 0
to slice 3. Each group thus shifts at 100 MHz with its rising edges 2 ns from the next
group's. Shift runs in whole rounds of five tester cycles, and every round starts with the
top group. The ring starts a round with the top in the first cycle after ``scan_en`` rises,
so ``scan_en`` rises and falls only at round boundaries. A load or unload of N flops takes
N rounds, 5N tester cycles.

=========================================  ==========================================================
Signal                                     Window in shift
=========================================  ==========================================================
``scan_in``, ``scan_en``                   change only between slice 3's pulse and the next top
                                           pulse; settled within 500 ps after slice 3's rising edge
                                           and held until slice 3's next rising edge
``scan_out``                               strobed in the same window; valid from 500 ps before the
                                           next top edge
``wb_data*`` and ``opnd_data*``            driven and strobed on the falling edge of the tester's
                                           clock, with 500 ps outside the block
every other port                           held
=========================================  ==========================================================

In capture ``clk`` runs at speed (850 MHz) and ``clk_axi_en`` keeps alternating, and every
group takes each capture pulse. The slices' read data registers and both mask copies take
the data on their SRAM's write port in place of the SRAM output (the memory bypass).

After a shift every register holds what was shifted in, and every output other than
``scan_out`` is undefined until both resets have been applied. To return to functional
operation the tester brings ``scan_en`` and then ``test_mode`` low and holds ``rst_n`` low
for at least 16 core cycles and ``axi_rst_n`` for at least 2 AXI cycles, with ``clk``
running and ``clk_axi_en`` toggling. ``ready`` then rises as after any core reset. CONFIG
reads its reset value from the first AXI transfer after the AXI reset, and the vector and
mask registers have no defined value until written.

Scan chains
-----------

The block has 15 scan chains, ``scan_in[c]`` to ``scan_out[c]``. Their order of cells is
in the chain definitions (``prf_top.chains`` and ``prf_slice.chains``).

=========  ============================================================  ======
Chain      Contents, in shift order                                      Length
=========  ============================================================  ======
0 to 2     slice 0, full chains 0 to 2                                   729
3 to 5     slice 1, full chains 0 to 2                                   729
6 to 8     slice 2, full chains 0 to 2                                   729
9 to 11    slice 3, full chains 0 to 2                                   729
12         slice 3 partial chain, slice 2 partial chain, top flops       729
13         slice 1 partial chain, slice 0 partial chain, top flops       729
14         top flops                                                     730
=========  ============================================================  ======

Chain 14 held 729 flops in release 1.1; ECO 1 puts its new flop on it.

Where a chain crosses shift groups it runs from a later group to an earlier one. The ring
counter is not on any chain, and no chain ends on the first stage of a synchronizer.

Supply and bumps
----------------

The block takes its supply from 12 bumps on M9, six VDD and six VSS, on a 50 um grid
centred on the die. M8 and M9 carry supply only, and signals stay on M1 to M7. Each
bump's pad (16 um) lies over three or four M9 straps of its net, and each strap under the
pad is a supply pin of the LEF, 39 in all. The map below has north at the top and gives
the pad centres in um from the die's lower left corner.

============  ================  ================
Pad centre y  x = 44.77         x = 94.77
============  ================  ================
286.46        VSS               VDD
236.46        VDD               VSS
186.46        VSS               VDD
136.46        VDD               VSS
86.46         VSS               VDD
36.46         VDD               VSS
============  ================  ================

The static drop from bump to cell is held to 3% at 1.25 times the functional peak, which
is 2.4% at the peak workload's power: 1.8% in the top, from bump to slice pin, and 0.6% in
each slice. Sign-off measured 1.05% in the top and 0.27% in the slice (run record
Release 1.0). Any drop ahead of the bumps is the
chip's.

Power
-----

=========================  ========  =====================================================  ==================
Condition                  Power     Basis                                                  Run record
=========================  ========  =====================================================  ==================
workload, TT, 850 MHz      92.1 mW   sign-off's power on the workload test, each slice at   Release 1.0
                                     its own run's 20.2 mW
scan shift, SS, 100 MHz    32.8 mW   top 6.37 mW and 4 x 6.61 mW, every flop toggling at    Release 1.0
per group                            0.5 a pulse (``make check-ir-shift``)
=========================  ========  =====================================================  ==================

In shift the drop is 0.86% (VDD) and 0.99% (VSS) in the top and 0.20% and 0.23% in the
slice, in the same run.

Estimates
---------

These figures rest on the SRAMs' typical-only views or on the estimate of their power,
and are estimates:

- every timing figure on a path into or out of an SRAM, in the views and in sign-off, and
  the insertion delay at the SRAMs' clock pins;
- the workload power and the static drop, which count each SRAM at the specification's
  1.2 mW (64x64) and 1.8 mW (128x64);
- the shift power and its drop, in which the SRAMs draw what their typical view gives at
  the shift activity.

1.0 GHz speed grade
-------------------

The 1.0 GHz grade (``prf_top_1ghz``) is release 1.2's function, the release RTL with ECO 1,
built by the same flow with a core clock of 1.0 GHz. It is a drop-in for release 1.2. The
outline (139.536 x 322.920 um), the position, shape and layer of every pin, the bump map,
the 15 scan chains and their lengths, the test protocol and BIST are all release 1.2's, so
the grade goes into the same place in the chip's floorplan. The grade's sign-off holds its
ports, pins, pin order and outline to those of release 1.2's top and slice.
``make g1-lef-compare`` compares the grade's LEF abstracts with release 1.2's, outline and
every pin shape, and found them equal: 4,553 pins and 4,590 shapes at the top, and 1,109
pins and 1,161 shapes in the slice (run records Speed grade 3 and Spare cells 1).

What differs is the clocking, the power and the views made from the grade's own layout:

=========================  =============================  ===================================
Item                       Release 1.2                    1.0 GHz grade
=========================  =============================  ===================================
core clock ``clk``         850 MHz (1.176 ns)             1.0 GHz (1.000 ns)
chip's AXI master clock    425 MHz                        500 MHz
AXI budgets, in and out    940 ps on ``axi_clk``          800 ps on ``axi_clk``
core port budgets          640, 530, 590 ps               640, 530, 590 ps (unchanged)
SRAM power at full rate    1.2 mW (64x64),                1.412 mW (64x64),
                           1.8 mW (128x64)                2.118 mW (128x64)
Liberty models             from the ECO's database        from the grade's database
chain definitions          ``eco/handoff/``               ``handoff/1ghz/``
views                      build/handoff                  build/1ghz/handoff
=========================  =============================  ===================================

**AXI clock.** The chip's AXI4-Lite master runs at 500 MHz with the grade, the core clock
divided by two. The block's AXI gate passes one core pulse in two, and the RTL and the
testbench fix that ratio, so release 1.2's 425 MHz cannot be kept at a 1.0 GHz core clock.
``clk_axi_en`` is driven as before, high in the core cycle before each rising edge of the
500 MHz clock. The AXI ports have 800 ps outside the block on both sides, the same 40% of
the AXI cycle as release 1.2's 940 ps, and the chip's master must meet that budget on its
side too (timing constraints, Speed grade at 1.0 GHz). ``axi_rst_n`` is timed on
``axi_clk`` at 800 ps, and its minimum length of 2 AXI cycles is now 4 ns.

The core ports keep release 1.2's budgets, and the minimum length of ``rst_n`` is still
16 core cycles. Capture runs at the core clock, 1.0 GHz. Shift is unchanged, with the
tester at 500 MHz and every group shifting at 100 MHz.

**Views.** ``make g1-handoff`` writes the same set of views as release 1.2 (Views above)
into build/1ghz/handoff from the grade's final database and its slice's, by the same rules,
and reads each one back once. The Liberty models are the grade's own and replace release
1.2's. They have the same 4,551 pins and the same 32 ports without arcs as release 1.2's
(Liberty models above, and ``make g1-handoff`` at commit 4ca542a). The AXI ports count
from ``clk`` as before, so the chip times AXI paths over two core cycles of 1.0 ns (a
multicycle of 2, hold 1) or on its own 500 MHz clock. The per-mode SDC files are written
from the grade's constraints. The chain definitions have release 1.2's 15 chains on the
same scan ports, but the spare flops (Spare cells below) make them longer, 12 of 739
flops, one of 740 and two of 741 against release 1.2's 14 of 729 and one of 730, and the
order of cells follows the grade's placement. The definitions under ``handoff/1ghz/`` come
from the grade's flow again at every layout. The tester's patterns must be made from
them, and the grade's sign-off and hand-off check compare them with the built ones.

``make g1-handoff`` also places the models in a socket with the grade's budgets and
compares them with the grade's sign-off at 22 ports. The largest difference is 4.8 ps,
within the limit of 5 ps (run record Spare cells 1). Sign-off lists a port's hold slack
only where it is among its worst paths. On the grade's base with spare cells it lists
none for ``axi_awaddr[3]`` at SS and none for ``axi_wdata[1]`` at any corner, so
``axi_awaddr[4]`` (every corner, within 4.7 ps) and ``axi_wdata[0]`` (FF only, within
0.2 ps) stand in for them. On the layouts of run record Speed grade 1 the comparison
failed, since that run's sign-off had failed and the hold of ``axi_wdata[1]`` differed by
12.7 ps at SS.

**Clock insertion.** The grade's clock tree is built by the same rules as release 1.2's,
but on its own placement, so the insertion delays in Clocks above do not apply to it.
``make g1-clock-insertion`` measured them on the grade's final layout with spare cells
(run record Spare cells 1), from the ``clk`` pin, in ps. The registers include the spare
flops.

====================  ======  ===============  ===============
Sinks                 Count   SS, min to max   FF, min to max
====================  ======  ===============  ===============
top registers         1,340   311.9 to 370.8   187.7 to 222.1
AXI gate's registers  54      313.9 to 365.9   188.6 to 218.4
top SRAMs             4       375.3 to 433.7   218.0 to 251.7
slice registers       9,696   274.6 to 347.9   166.8 to 217.5
slice SRAMs           64      297.0 to 360.9   179.7 to 224.3
====================  ======  ===============  ===============

**Power.** The specification gives the SRAMs' power at full rate at 850 MHz. The grade
counts them at 1000/850 of it, 1.412 mW for each 64x64 and 2.118 mW for each 128x64 SRAM,
and the top's drop estimate takes each slice at 32.9 mW, release 1.2's 28 mW scaled the
same way. The grade's sign-off gives:

=========================  ============  =====================================================
Condition                  Figure        Basis
=========================  ============  =====================================================
workload, TT, 1.0 GHz      108.8 mW      sign-off's power on the workload test, each slice at
                                         its own run's 23.7 mW
static drop, top           1.24%         sign-off, bump to slice pin, against 1.8%
static drop, slice         0.31%         sign-off, slice pin to cell, against 0.6%
=========================  ============  =====================================================

In shift the grade runs at release 1.2's clocks. The own check of the drop in shift gave
0.23% in the slice and 0.99% at the top, against 0.6% and 1.8% (run record Spare cells 1).
The figures that rest on the SRAMs' typical-only views or on their estimated power are
estimates, as for release 1.2 (Estimates above).

Spare cells
-----------

The 1.0 GHz grade's base (release 2.1) has spare cells for metal-only changes, 17
clusters in each slice and 25 in the top. Release 1.2 has none, and neither has release
2.0's grade (tag v2.0). A metal-only change on release 1.2 can therefore only rewire the
cells that it has, while one on the grade's base can also use the spares.

The spares change nothing at the ports. The outline, the pins, the bump map and the LEF
abstracts are those of release 1.2 (``make g1-lef-compare``), and the Liberty models and
the SDC files are written from the grade's database as before. The scan chains take the
spare flops by placement, so they are 10 to 12 flops longer than release 1.2's (Views
above), and the chain definitions in ``handoff/1ghz/`` are written again by the flow. A
spare flop takes its clock like the registers around it (the slice clock, the top's clock,
or the AXI clock beside the AXI registers), so the insertion delays above include them.
The spares draw leakage only. With them and the deeper hold repair that the base needed,
the top's leakage at the workload came to 7 uW and the slice's to 2.2 uW (run record Spare
cells 1).


ECO 2 and the ID revision
-------------------------

Release 2.2's 1.0 GHz grade carries ECO 2, a change made in metal only on release 2.1's
grade top with 24 of its spare cells. It adds BIST_STATUS bit 3, REFUSED, a sticky flag
that tells the BIST software whether requests or mask requests came in while a march ran
(interface specification, BIST), and makes the ID register's low byte a revision:

============================================  ===========  ======================
Release and grade                             ID           BIST_STATUS bit 3
============================================  ===========  ======================
releases 1.0 to 1.2 (850 MHz), release 2.2's  0x5052_4601  reads 0
850 MHz top
grades of releases 2.0 and 2.1 (1.0 GHz)      0x5052_4601  reads 0
release 2.2's 1.0 GHz grade (ECO 2)           0x5052_4602  REFUSED
============================================  ===========  ======================

Software must read ID before it trusts bit 3, since release 1.2 and the older grades read
revision 0x01 and bit 3 as 0 whatever was refused. Release 3.2 keeps these IDs: its 850 MHz
top reads 0x5052_4601 and its grade bases 0x5052_4602, so the ID does not tell a top with
the tie orders per bank (Scheduler above) from an earlier one of the same grade. The ports, pins, outline, bump map, LEF
abstracts and scan chains of the grade are unchanged by the ECO: its LEF equals release
1.2's (``make eco2-lef-compare``), and its chain definitions equal release 2.1's
(``handoff/1ghz/``). The grade's Liberty models, SDC, SPEF and netlists are written from the
ECO's database (``make handoff-eco2``). The ECO's register is a spare flop that was already
on its chain and on the top's clock, so the insertion delays above still hold.

The grade's second top base
---------------------------

Release 2.3's 1.0 GHz grade is a new top base, ``prf_top_1ghz_base2``, with release 2.2's
function (ECO 1 and ECO 2, ID 0x5052_4602 with REFUSED) laid out afresh around release
2.1's slice, which is unchanged. Release 3.2 lays it out again with the tie orders per bank.
Its clock tree gives the slices' registers the top's mean
clock arrival, so flat timing and the top's own timing read the port budgets from one
instant, and its hold repair needs less margin (Physical design derivations, The top's
clock tree across the levels). Its outline, pins, bump map and LEF abstract are release
1.2's (``make b2-lef-compare``). Its placement, tree, routing and scan chains are its own,
so its chain definitions have a folder of their own.

Which views a chip takes:

================================  ===========  ============================  =====================
Release and grade                 ID           Views (``make`` target)       Chain definitions
================================  ===========  ============================  =====================
release 3.2, 850 MHz              0x5052_4601  ``handoff-eco1``              ``eco/handoff/``
release 3.2, 1.0 GHz grade        0x5052_4602  ``handoff-b2``                ``handoff/base2/``
(second base)
================================  ===========  ============================  =====================

A new die takes release 3.2's views. A die built from an earlier release keeps its own views
and chain definitions, which that release's commit builds (README, Status), and its arbiter
breaks equal ages by the request index (releases up to 2.4) or by one order moved by every
grant (releases 3.0 and 3.1). The slice's chain definition is the same in every
1.0 GHz grade with release 2.1's slice.

**Clock insertion.** ``make b2-clock-insertion`` measured the second base's final layout
from the ``clk`` pin, in ps (run record Release 3.2). The mean is each sink's arrival
midway between early and late, averaged over the group.

====================  ======  ================================  ================================
Sinks                 Count   SS, min to max (mean)             FF, min to max (mean)
====================  ======  ================================  ================================
top registers         1,371   299.2 to 362.8 (326.5)            179.8 to 217.1 (196.4)
AXI gate's registers  54      298.9 to 348.5 (323.8)            180.7 to 209.3 (195.1)
ring counter          5       321.5 to 365.7 (343.6)            191.5 to 216.8 (204.1)
top SRAMs             4       359.3 to 416.5 (387.7)            209.5 to 241.9 (225.6)
u_slice0 registers    2,424   295.6 to 364.0 (326.7)            176.9 to 220.7 (195.6)
u_slice1 registers    2,424   292.3 to 359.9 (323.0)            176.3 to 220.2 (195.1)
u_slice2 registers    2,424   293.0 to 362.6 (324.7)            176.8 to 221.1 (195.8)
u_slice3 registers    2,424   288.4 to 356.1 (319.1)            176.5 to 220.5 (195.3)
slice SRAMs           64      310.8 to 377.1 (345.2)            189.1 to 227.9 (209.2)
====================  ======  ================================  ================================

The top's core clock registers (top registers and ring counter, 1,376) have their mean at
326.6 ps at SS and 196.5 ps at FF, and each slice's registers lie within 7.5 ps of it at SS
and 1.4 ps at FF. The tree models take each slice 18 ps (FF) and 26 ps (SS) slower than its
register mean, so every slice leaves the tree early or on time and the trims delay it to the
top's mean. On release 2.1's grade the slices' mean was 34.4 ps ahead at SS and 16.2 ps ahead at FF.
A chip that balances to the block's insertion can take the top's mean as the block's
register mean at either corner.

The grade's second slice base and third top base
------------------------------------------------

The grade's next die takes the second slice base (``prf_slice_1ghz_base2``) under the third
top base (``prf_top_1ghz_base3``). The function at every port is release 2.2's (ID
0x5052_4602 with REFUSED); inside the slice, stages 3 and 4 of the write-back path are held
in place (Specification, Held write-back stages). The outline, pins, bump map and LEF
abstracts of both levels are release 1.2's (``make b3-lef-compare``). Both levels' chains
are their own: the slice has one more flop (the pointer), so its partial chain holds 208
flops against 207, and a tester must load this base's chain definitions.

Release 3.2 carries both bases, laid out again with the tie orders per bank, open only on
the goals that ``signoff/pending`` holds: the slice's power and leakage, and the block's
power, which follows the slice's. Their sign-off fails on those goals alone, so their views
are built and read back (``make handoff-b3``) but not handed off, and a die that needs
signed-off views takes the second base until the goals close (run record Release 3.2).

**Power.** At the workload (TT, full issue and write-back with random data), from the
recording runs of sign-off, each slice at its own run:

=====================================  ==========  ==========  =============================
Release and grade                      slice       block       run record
=====================================  ==========  ==========  =============================
release 2.1 and 2.2, 1.0 GHz grade     23.74 mW    108.3 mW    Speed grade 3
release 2.3                            23.74 mW    108.38 mW   Clock alignment 3
third top base, second slice base      23.10 mW    105.80 mW   Power 5
release 3.0, second base               23.74 mW    108.35 mW   Tie order
release 3.0, third top base            23.10 mW    105.95 mW   Tie order
release 3.2, second base               23.74 mW    108.35 mW   Release 3.2
release 3.2, third top base            23.10 mW    105.78 mW   Release 3.2
=====================================  ==========  ==========  =============================

In shift the new bases drop 0.198% (VDD) and 0.232% (VSS) in the slice and 0.86% and 0.99%
in the top (``make own-checks-b3``), as release 2.3 did.

**Clock insertion.** ``make b3-clock-insertion`` measured the base's final layout from the
``clk`` pin, in ps (run record Release 3.2). The mean is each sink's arrival midway between
early and late, averaged over the group.

====================  ======  ================================  ================================
Sinks                 Count   SS, min to max (mean)             FF, min to max (mean)
====================  ======  ================================  ================================
top registers         1,371   310.1 to 382.9 (343.8)            189.6 to 232.0 (209.3)
AXI gate's registers  54      315.8 to 376.3 (347.1)            193.5 to 228.7 (211.7)
ring counter          5       316.6 to 363.5 (339.7)            191.5 to 218.3 (204.8)
top SRAMs             4       348.2 to 403.1 (375.5)            209.4 to 241.5 (225.4)
u_slice0 registers    2,425   314.1 to 392.1 (347.8)            190.7 to 244.0 (210.0)
u_slice1 registers    2,425   317.4 to 395.6 (351.2)            189.2 to 242.1 (208.4)
u_slice2 registers    2,425   315.4 to 392.4 (348.6)            189.8 to 242.4 (208.8)
u_slice3 registers    2,425   310.0 to 386.3 (342.9)            189.3 to 242.2 (208.5)
slice SRAMs           64      277.3 to 344.0 (309.8)            170.6 to 212.8 (190.6)
====================  ======  ================================  ================================

The top's core clock registers have their mean at 343.8 ps at SS and 209.2 ps at FF, and
each slice's registers lie within 7.4 ps of it at SS and 0.9 ps at FF. The slice's SRAMs are
clocked about 38 ps at SS and 18 ps at FF ahead of its registers (Physical design
derivations, The grade's second slice base), where release 2.3's slice clocked them after
its registers.
