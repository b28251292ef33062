Timing constraints
==================

Svir-PRF is timed in three modes at both levels: functional (func), scan capture (capture)
and scan shift (shift). Each mode has one SDC file per level, in ps and fF, which names
only ports and leaf pins, so that it reads the same on the flat layout as on the
synthesized netlist. The files are arranged by clock and interface:

=============================  ========================================================
File under ``constraints/``    Contents
=============================  ========================================================
``prf_top/func.sdc``           top, functional mode (``capture.sdc`` alike)
``prf_top/clocks_core.sdc``    ``core_clk`` and ``axi_clk`` (func, capture)
``prf_top/ports_core.sdc``     port budgets on ``core_clk`` and ``axi_clk``
``prf_top/shift.sdc``          tester clock, five shift clocks, shift budgets
``prf_slice/func.sdc``         slice, functional mode (``capture.sdc``, ``shift.sdc``)
``prf_slice/ports_core.sdc``   slice budgets on ``core_clk`` (func, capture)
``*/boundary.sdc``             input driver (BUFx4_ASAP7_75t_L) and 5 fF output load
``*/derates.sdc``              on-chip variation
=============================  ========================================================

Every clock has 35 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated
by 5% early and late. The SRAMs (fakeregfile_64x64 in the slice, fakeregfile_128x64 in
the top) have only a typical view, so their delays are derated by 10% either way and their
setup and hold times are made 10% longer. Port delays count from the mean clock arrival
at the registers, through ``at_mean_arrival`` of the sign-off command. Once the clock tree
is built, the flow sets ``clock_tree_built`` and reads the file again, and every clock is
then propagated.

Clocks
------

====================  =======  =========================  ==========  ==============
Clock                 Level    Source                     Period      Modes
====================  =======  =========================  ==========  ==============
``core_clk``          top      port ``clk``               1176 ps     func, capture
``axi_clk``           top      AXI gate output            2352 ps     func, capture
``test_clk``          top      port ``clk``               2000 ps     shift
``shift_clk_top``     top      top stagger gate output    10000 ps    shift
``shift_clk_sliceK``  top      slice K stagger gate       10000 ps    shift
``core_clk``          slice    port ``clk``               1176 ps     func, capture
``shift_clk``         slice    port ``clk``               10000 ps    shift
====================  =======  =========================  ==========  ==============

In func and capture the case analysis holds all five stagger gates open, so ``core_clk``
itself reaches the top's registers and the slices' clock pins. The AXI gate passes one
pulse of the top's clock in two, in the cycles that ``clk_axi_en`` selects. Its output
therefore rises with the first rising edge of ``core_clk`` and falls with the first
falling edge, and rises again two periods later (``-edges {1 2 5}``). The fall is traced
through the gate as it happens, which the edge list ``{1 3 5}`` would not do. Paths
between ``core_clk`` and ``axi_clk`` are synchronous and fully timed.

In shift the tester drives ``clk`` at 500 MHz. The ring counter runs on the ungated
clock, and its one-hot bit moves on at every tester edge, top first and then slice 0 to
slice 3. Each gate's latch is open while the clock is low, so gate K passes the pulse at
the end of the tester cycle in which ring bit K is high. Counted from the top's pulse, the
five shift clocks therefore rise at 0, 2, 4, 6 and 8 ns, each one tester period wide and
10 ns apart. With the tester clock's edges numbered from 1 (rise at 0 ns, fall at 1 ns,
rise at 2 ns and so on), the top takes edges 1, 2, 11 and slice K takes edges 2K+3, 2K+4,
2K+13.

A chain that runs from a later group to an earlier one (slice 3 to slice 2, say) then has
8 ns of setup and 2 ns of hold margin, and the shift clocks time that crossing exactly.
The AXI gate's test enable is ``scan_en``, so in shift it passes ``shift_clk_top`` and the
AXI registers shift with the top group. No extra clock is needed for it.

Modes
-----

=========  =============  =============  =================================================
Mode       ``test_mode``  ``scan_en``    Reason
=========  =============  =============  =================================================
func       0 (case)       0 (case)       scan and the memory bypass are off
capture    1 (case)       0 (case)       at-speed capture: the slices' read data
                                         registers take the banks' write data
shift      1 (case)       timed          the ring opens the stagger gates, and
                                         ``scan_en`` is a scan input like ``scan_in``
=========  =============  =============  =================================================

``scan_en`` is not held in shift. Held at 1 it would hold the AXI gate's test enable at 1,
and stock OpenSTA passes no rising edge through an ASAP7 clock gate held so. The stagger
gates' enables are held at 1 in func and capture; sign-off and the layout tool time the
registers behind them, while stock OpenSTA leaves them untimed.

Top budgets
-----------

The top's budgets are the specification's, on ``core_clk`` unless noted:

======================================================  ====  =======  ===================
Ports                                                   Dir   Budget   Clock
======================================================  ====  =======  ===================
``req_*``, ``mask_req_*``, ``rst_n``, ``clk_axi_en``    in    640 ps   ``core_clk``
``wb_*``, ``mask_wb_*``                                 in    530 ps   ``core_clk``
``opnd_*``, ``mask_opnd_*``, ``replay``                 out   590 ps   ``core_clk``
``ready``, ``mask_replay``                              out   590 ps   ``core_clk``
``axi_*`` (``axi_rst_n`` included)                      both  940 ps   ``axi_clk``
``scan_in``, ``scan_out`` (func, capture)               both  294 ps   ``core_clk``
``scan_en``, ``scan_in``, ``scan_out`` (shift)          both  500 ps   ``test_clk``
``wb_data*``, ``opnd_data*`` (shift)                    both  500 ps   ``test_clk`` fall
other ports (shift)                                     both  2500 ps  ``shift_clk_top``
======================================================  ====  =======  ===================

The limits give no budget for ``ready`` and ``mask_replay``. Both go to the scheduler beside ``replay`` and are registered, so they take the
replay budget of 590 ps. Scan ports get a quarter of their clock's period. In shift the
tester changes scan inputs and strobes scan outputs only between slice 3's pulse and the
next top pulse, and timing them against every ``test_clk`` edge at 500 ps covers that
window. In shift the top's other ports get a quarter of the period of ``shift_clk_top``.
The slices' data pins (``wb_data0``, ``wb_data1``, ``opnd_data0`` to ``opnd_data5``) reach
no register of the top, so a budget on a slice's shift clock would count from the edge at
its stagger gate, ahead of the slice's own tree, and the results would miss hold against
their own pulse by about 110 ps at SS. The tester therefore drives and strobes them on
the falling edge of ``test_clk``, half a tester cycle from every shift pulse, with a
quarter of the tester period (500 ps) as their budget. Every minimum delay is 0.

Slice budgets
-------------

The slice budgets follow from the top's budgets and from the wires between the top and
the slices. The figures below were read from the kit's SS Liberty (0.63 V, 100 C) with
OpenSTA, at 11 fF per stage for the long wires, and from the platform's M7 values of
12.5 ohm and 0.147 fF per um.

The broadcast registers sit at the south edge of the top region, and their nets run south
on M7 over the slices to the north edges. To slice 3 that is about 280 um, with a
BUFx4_ASAP7_75t_L in each of the four channels on the way:

=========================================  ========
Term                                       SS
=========================================  ========
DFFHQNx2 clock to output, 11 fF            91 ps
four BUFx4, 11 to 13 fF each               200 ps
three 80 um M7 segments (Elmore)           18 ps
short segments at both ends                2 ps
sum                                        311 ps
with the 5% late derate                    327 ps
=========================================  ========

So a north-edge input arrives 330 ps into the cycle at slice 3, and the slice keeps
1176 - 330 - 35 = 811 ps for its own path. The BIST results cross the same wire and
buffers (220 ps) into a register of the top, whose setup time is about 23 ps: 243 ps,
255 ps with the derate, so they leave the slice with 260 ps of output delay.

Write-back data goes from the top's pin through the port buffer (a BUFx4, 32 ps into
about 3 fF) and some 10 um of wire straight to the slice's west pin: 530 + 34 ps with the
derate, rounded up to 580 ps. Operands go from the slice's east pin over a short
wire to the top's output buffer, 35 ps at the 5 fF load, so the slice sees 590 + 37,
rounded up to 640 ps.

In shift a scan input may change at any tester edge at the top, so the latest one comes
2 ns before the slice's pulse. Counted from the slice's previous pulse, 10 ns earlier,
that is 10000 - 2000 + 500 ps of the top's budget plus about 100 ps of wire, 8600 ps in
all. A scan output is strobed 2 ns after the pulse, so it gets the same 8600 ps. This
leaves the slice 1.4 ns for its scan paths, and ``scan_en`` has the same budget.

===========================================================  ====  ===========  =======
Ports                                                        Dir   func, capt.  shift
===========================================================  ====  ===========  =======
``rst_n``, ``rd_*``, ``wr_*``, ``sel_opnd``, ``bist_start``  in    330 ps       2500 ps
``bist_done``, ``bist_fail``                                 out   260 ps       2500 ps
``wb_data0``, ``wb_data1``                                   in    580 ps       2500 ps
``opnd_data0`` to ``opnd_data5``                             out   640 ps       2500 ps
``scan_in``, ``scan_out``                                    both  294 ps       8600 ps
``scan_en``                                                  in    case 0       8600 ps
``test_mode``                                                in    case 0, 1    case 1
===========================================================  ====  ===========  =======

The slice's limits fix only its clocks and uncertainty, so these budgets stand in the
slice's sign-off configuration as ``[[timing.port]]`` entries. The budgets assume that the
top's clock tree brings the slice's clock pin early by the slice's own insertion delay,
so that the slice's registers and the top's broadcast registers see the clock together.
Flat timing across both levels checks that assumption.

Exceptions
----------

There are no false paths, multicycle paths, disabled arcs or clock groups. The exceptions
are the case analysis of the three modes and the generated clocks on the clock gates'
outputs (``axi_clk`` and the five shift clocks), each with its reason beside it in the
SDC and in the tables above.

Speed grade at 1.0 GHz
----------------------

The 1.0 GHz grade (``prf_slice_1ghz`` and ``prf_top_1ghz``) is release 1.2's design with a
core clock of 1,000 ps. Its constraints are arranged as the release's, in a folder of each
level, and the shift files read the release's own:

==================================  =======================================================
File under ``constraints/``         Contents
==================================  =======================================================
``prf_top_1ghz/func.sdc``           top, functional mode (``capture.sdc`` alike)
``prf_top_1ghz/flow.sdc``           top, func and capture at once, for synthesis and layout
``prf_top_1ghz/clocks_core.sdc``    ``core_clk`` and ``axi_clk`` (func, capture)
``prf_top_1ghz/ports_core.sdc``     port budgets on ``core_clk`` and ``axi_clk``
``prf_top_1ghz/shift.sdc``          reads ``prf_top/shift.sdc``
``prf_slice_1ghz/func.sdc``         slice, functional mode (``capture.sdc`` alike)
``prf_slice_1ghz/clock.sdc``        slice ``core_clk`` (func, capture)
``prf_slice_1ghz/ports_core.sdc``   slice budgets on ``core_clk`` (func, capture)
``prf_slice_1ghz/shift.sdc``        reads ``prf_slice/shift.sdc``
==================================  =======================================================

Uncertainty, derates, input drivers and output loads are those of the release.

====================  =======  =========================  ==========  ==============
Clock                 Level    Source                     Period      Modes
====================  =======  =========================  ==========  ==============
``core_clk``          top      port ``clk``               1000 ps     func, capture
``axi_clk``           top      AXI gate output            2000 ps     func, capture
``test_clk``          top      port ``clk``               2000 ps     shift
``shift_clk_top``     top      top stagger gate output    10000 ps    shift
``shift_clk_sliceK``  top      slice K stagger gate       10000 ps    shift
``core_clk``          slice    port ``clk``               1000 ps     func, capture
``shift_clk``         slice    port ``clk``               10000 ps    shift
====================  =======  =========================  ==========  ==============

The AXI gate still passes one pulse of the core clock in two, so ``axi_clk`` is the core
clock divided by two, 2,000 ps or 500 MHz, with the same edge list ``{1 2 5}``. Shift does
not depend on the core clock. The tester still drives ``clk`` at 2 ns and the five shift
clocks still pulse every 10 ns, 2 ns apart, so the grade's shift constraints are the
release's.

**Top budgets.** The core ports keep the specification's budgets in picoseconds. The
scheduler's and the lanes' registers and the wires to them lie outside this block and do
not get faster with it, so the shorter cycle is taken out of the block's own share. With
35 ps of setup uncertainty a request now has 1000 - 640 - 35 = 325 ps inside the block
(501 ps at 850 MHz), a result 1000 - 530 - 35 = 435 ps, and an operand 1000 - 590 - 35 =
375 ps. Budgets scaled with the period would have promised the neighbours time that they
do not have (design review, row G1).

======================================================  ====  =======  ===================
Ports (func, capture)                                   Dir   Budget   Clock
======================================================  ====  =======  ===================
``req_*``, ``mask_req_*``, ``rst_n``, ``clk_axi_en``    in    640 ps   ``core_clk``
``wb_*``, ``mask_wb_*``                                 in    530 ps   ``core_clk``
``opnd_*``, ``mask_opnd_*``, ``replay``                 out   590 ps   ``core_clk``
``ready``, ``mask_replay``                              out   590 ps   ``core_clk``
``axi_*`` (``axi_rst_n`` included)                      both  800 ps   ``axi_clk``
``scan_in``, ``scan_out``                               both  250 ps   ``core_clk``
======================================================  ====  =======  ===================

The specification gives the AXI ports 940 ps of the 2,352 ps AXI cycle, which is 40%. The
grade gives them the same share of its 2,000 ps cycle, 800 ps on both sides. Keeping
940 ps would leave 2000 - 940 - 940 - 35 = 85 ps for the path that the interface
specification requires from ``axi_rst_n`` straight to the AXI ready and valid outputs,
which takes about 170 ps. At 800 ps it has 365 ps. The chip's AXI master must meet the
800 ps as well, and the integration notes say so (design review, row G2). Scan ports get a
quarter of the period, 250 ps. In shift every budget is the release's (Top budgets above).

**Slice budgets.** The slice's budgets are derived as for the release (Slice budgets
above). They rest on the top's budgets and on the delays of the wires and buffers between
the top and the slices, and neither changes with the clock, so every budget keeps its
picoseconds. A north-edge input still arrives 330 ps into the cycle at slice 3, so the
slice keeps 1000 - 330 - 35 = 635 ps for a north input's path, against 811 ps at
850 MHz. The BIST results still need 260 ps outside the slice. Write-back data arrive
530 + 34 ps into the cycle, rounded up to 580 ps, and operands must leave 590 + 37 ps
before the edge, rounded up to 640 ps. The scan ports get a quarter of the period in func
and capture. In shift the slice's timing is the release's, 8,600 ps for the scan ports.

===========================================================  ====  ===========  =======
Ports                                                        Dir   func, capt.  shift
===========================================================  ====  ===========  =======
``rst_n``, ``rd_*``, ``wr_*``, ``sel_opnd``, ``bist_start``  in    330 ps       2500 ps
``bist_done``, ``bist_fail``                                 out   260 ps       2500 ps
``wb_data0``, ``wb_data1``                                   in    580 ps       2500 ps
``opnd_data0`` to ``opnd_data5``                             out   640 ps       2500 ps
``scan_in``, ``scan_out``                                    both  250 ps       8600 ps
``scan_en``                                                  in    case 0       8600 ps
``test_mode``                                                in    case 0, 1    case 1
===========================================================  ====  ===========  =======

As for the release, these budgets stand in the slice's sign-off configuration as
``[[timing.port]]`` entries.

**Flow constraints of the top.** Sign-off times func and capture each with its own file,
in which case analysis holds ``test_mode``. The top's synthesis and layout read
``flow.sdc`` instead. It holds ``scan_en`` low and leaves ``test_mode`` free, so that every
step times the functional and the capture paths together. At 1.0 ns the capture paths
through the mask BIST's compare are among the longest of the top. The first run read the
functional file in the flow, never saw them, and missed setup in capture by 86 ps at
sign-off on a compare that no step had repaired (run record Speed grade 1). With
``flow.sdc`` the top passes sign-off's slack check in every mode (run record Speed grade
2).

``test_mode`` gets no input delay in ``flow.sdc``, so no path starts at it. It is static
while either mode runs, and sign-off holds it by case analysis in each. A first try gave
it a quarter of the period, like the scan ports. The flow then timed paths from its pin
across the die into the slices' ``test_mode`` arcs, which no mode has, and the run stopped
at global route on them (run record Speed grade 2). The slice's flow already left
``test_mode`` free (physical design derivations, Timing repair and hold), so its files
needed no change. No exception was added for the grade. Like the release it has no false
paths, multicycle paths, disabled arcs or clock groups, and the hand-off views are written
from the functional file.
