Speed grade 3: sign-off, hand-off and the two grades compared
=============================================================

The layouts of Speed grade 2 were signed off with ``SIGNOFF_FLAGS=--record SIGNOFF_BARS=``
(``make g1-signoff-slice``, then ``make g1-signoff-top``), which wrote the grade's rows of
runs/signoff.csv. Every check passed:

.. code-block:: text

   SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS prf_top_1ghz: 31 passed; not applicable: antenna, faults, record

The top's ``frozen`` check compared its ports, pin shapes, pin order and outline with
release 1.2's top (ECO 1's final DEF), and the slice's with release 1.2's slice: 4 of 4
items passed at each level. The bench, gate simulation, coverage and mutant checks ran the
locked bench on the grade's copy of the sources at 1.0 ns (``+period_ns=1.000``): six
operands and two write-backs per cycle, read latency 6 and bypass latency 3 cycles;
mutants 96.7% (control 70%) in the slice and 90% (90%) at the top, lines and branches
98.1% and 96.7% in the slice, 99.6% and 99.3% at the top, the same as release 1.2's.

Row G1 of the plan review: the top's port budgets are the specification's (sign-off's sdc
check), and the worst slack of each core port group at SS is +87.5 ps for the requests
(``rst_n``), +103.0 ps for the results and +131.3 ps for the operands in func and capture
(``make g1-path-classes``, top level). Row G2: from ``axi_rst_n`` to the AXI outputs
sign-off gives +134.2 ps (``axi_awready``), +135.4 ps (``axi_wready``), +140.8 ps
(``axi_arready``) and +145.8 ps (``axi_bvalid``) at SS in func and capture, with 800 ps
outside on both sides.

Own checks and views
--------------------

``make g1-own-checks`` passed every check on the final views: the shift simulation through
all 15 chains (10,936 of 10,936 cells known after both captures), BIST with a stuck bit in
each of the 34 SRAMs, the four-state reset check on the RTL and the netlists at both AXI
phases, chains (14 of 729 and one of 730 flops, 0.1%), hold buffers (slice 3.28%, top
4.90% of cell area), SLVT (slice 0.23%, top 0.08%), shift edges (1.91 ns apart at
least), drop in shift (slice 0.23%, top 0.99%), the floorplan check of the placed slice
(24 of 24) and of the placed and final top (16 of 16 each), and the fault bench with its
nine mutants, all caught. Flat timing, with setup at SS and hold at FF:

====================  ========  ========  ========
Flat design           func      capture   shift
====================  ========  ========  ========
setup at SS, ps       +76.6     +41.7     +122.3
hold at FF, ps        +14.2     +14.2     +14.2
====================  ========  ========  ========

The grant's flat slack is +76.6 ps and the broadcast into slice 3's +358.8 ps (row G5).

``make g1-handoff`` built the views from the grade's database into build/1ghz/handoff and
read each back. Their Liberty, placed in a socket with the grade's budgets, came within
4.3 ps of this sign-off at 22 ports. Sign-off lists a port's hold slack only where it is
among its worst paths, and on this layout it lists none for ``axi_wdata[1]`` at SS, so the
comparison now takes that port at TT and FF only (0.4 and 0.1 ps apart). A first try put
``axi_wstrb[0]`` in its place; the model's hold slack came out 18.8 ps under sign-off's at
SS, because sign-off lists that port's path to ``u_axi.bist_start_q`` alone while the model
holds the worst of all its paths, so that try was dropped. ``make g1-lef-compare`` found
the grade's LEF abstracts equal to release 1.2's, outline and every pin (4,553 pins and
4,590 shapes at the top, 1,109 and 1,161 in the slice). ``make g1-clock-insertion``
measured 276 to 375 ps of insertion at SS and 167 to 237 ps at FF over all 11,009 sinks.

The two grades
--------------

``make grade-comparison`` on release 1.2 (the slice and ECO 1's top, record of Release 1.2)
and on this run. Slack is sign-off's; the drop in shift, the hold buffers and the flat
figures come from the own checks, the Vt shares from the final DEFs (taps and fill left
out); ``make instance-counts`` gives the instances.

====================================  ==========  ==========  ==========  ==========
Figure                                Slice 1.2   Slice 1ghz  Top 1.2     Top 1ghz
====================================  ==========  ==========  ==========  ==========
Period, ns                            1.176       1.000       1.176       1.000
Setup at SS, func, ps                 +256.4      +153.5      +202.3      +87.8
Setup at SS, capture, ps              +187.6      +86.5       +90.5       +87.8
Setup at SS, shift, ps                +785.4      +858.1      +79.0       +127.9
Hold at FF, func and capture, ps      +14.8       +12.2       +15.7       +14.8
Hold at FF, shift, ps                 +14.7       +12.2       +15.5       +15.5
Power at the workload, mW             20.18       23.67       92.07       108.27
of it SRAMs, mW                       10.07       11.85       84.39       99.07
Drop at the workload                  0.27%       0.32%       1.05%       1.24%
Drop in shift (own check)             0.232%      0.232%      0.987%      0.988%
Cell area, um2                        1,848.9     1,841.6     1,451.7     1,535.7
Utilization                           51.9%       51.8%       80.4%       80.6%
Synthesized cells                     9,403       9,405       5,276       5,366
Placed cells                          12,131      12,128      12,380      12,727
Placed instances, taps included       14,517      14,514      17,686      18,033
LVT share of logic cells              5.3%        5.9%        6.8%        7.7%
SLVT share of logic cells             0.02%       0.23%       0.09%       0.08%
Hold buffers, share of cell area      4.28%       3.28%       3.48%       4.90%
Wirelength, um                        160,664     160,284     123,847     123,187
Clock latency, ps                     127.9       143.7       339.5       308.8
Clock skew, ps                        26.6        27.3        22.5        16.4
====================================  ==========  ==========  ==========  ==========

====================================  ==========  ==========
Flat design                           1.2         1ghz
====================================  ==========  ==========
Setup at SS, func, ps                 +195.2      +76.6
Setup at SS, capture, ps              +48.3       +41.7
Setup at SS, shift, ps                +76.6       +122.3
Hold at FF, func and capture, ps      +10.5       +14.2
Hold at FF, shift, ps                 +14.7       +14.2
Placed instances, all levels          75,754      76,089
====================================  ==========  ==========

The grade holds its speed with almost the same netlist: the slice is the same size, and the
top has 90 more synthesized cells and 84 um2 more cell area, most of it on the capture
paths that its flow now repairs. The power rises with the clock, nearly all of it in the
SRAMs' estimates (1000/850), and the drop at the workload with it, well inside both shares.
The LVT share rose by under one point at each level and SLVT stays far under its limit.

Not run here: a whole sign-off with the release bars, which the release run makes.
