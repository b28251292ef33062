Spare cells 1: the 1.0 GHz grade's base with spare cells
========================================================

The 1.0 GHz grade got distributed spare cells so that its base can take a metal-only
change (Physical design derivations, Spare cells). The floorplan stage plans the clusters
on the free sites (``scripts/spare_plan.py``), places and fixes them and ties their inputs
(``flow/spare_cells.tcl``). The rest of the flow is release 2.0's, with the slice's chains
set to 739 flops and a deeper hold repair at the top (below). Every figure here comes from
``make g1-layout THREADS=8`` on commit c67cd6e and from the recording runs of sign-off and
the own checks on those layouts, unless a paragraph names an earlier try.

Placed slice first
------------------

Before any full layout, the placed slice with spares went through CI's checks: the
equivalence of the placed netlist with the RTL (``make g1-equiv-slice-placed``) passed,
with the spare flops left unpaired and unobservable at ``scan_en`` = 0, and sign-off's early
check passed its 29 sdc items. Sign-off's structure, equiv and rtl checks later passed on
the final slice and top without an ``[[allow]]`` entry, so none was added: the spares'
outputs have no net, and the flops drive only the chains. The router reports that it would
split the spare tie cells and leaves them, since they are dont-touch (36 ties in
the slice).

Three fixes
-----------

The first plan took the lattice alone and gave 18 clusters in the slice and 28 at the top
(9 in the top region, 19 in the channels and port strips). The spare check then read the
top's share as 2.97% on the final layout and 3.15% on the placed one, too close to the 3%
limit. The plan now also replaces pairs of neighbouring clusters where one cluster covers
their sites, which gave 17 clusters in the slice and 25 at the top (9 and 16), 2.5% of the
top's cell area.

The spare flops changed the chain count: 34 a slice and 18 at the top make 11,090 scan
cells in all. The slice's chains were set to 739 flops (``SCAN_CHAIN_LENGTH``), which
leaves 207 in each slice's partial chain and gives the top's three chains 741, 741 and 740.
The chain definitions in ``handoff/1ghz`` were written again from the flow, and sign-off's
rebuilt check failed on the first slice run until they were.

With release 2.0's hold margins at the top (17 ps after the tree, 15 ps on the routed
design), the own flat timing check failed in func and capture:

.. code-block:: text

   func hold fast worst slack 3.1 ps
   worst hold fast: 3.1 ps from req_tag[36] (port) to u_arbiter.tag_q[36]$_DFF_P_/D (top)
   FAIL hold at fast: 3.1 ps, under 5.0 ps

The top's own timing gave that path 15.7 ps, so flat timing read it 12.6 ps worse, where
the margins allow for 8.4 ps (Hold margin across the hierarchy). The slices' registers now
get the clock 7.3 ps earlier than in release 2.0's grade (slice clock latency 136.4 ps
against 143.7 ps at SS), which moves the mean arrival of flat timing earlier still. The
grade's top now repairs hold to 21 ps after the tree and 19 ps on the routed design
(``flow/prf_top_1ghz.vars.tcl``). Flat hold then came to 7.0 ps in func and capture and
13.3 ps in shift. The cost is in hold buffers: 1,153 after the tree and 295 on the routed
design, where release 2.0's grade took 881 and 12, so they now make 7.15% of the top's
cell area against the limit of 8%, and setup repair took 3.1% of the top's cells to SLVT.

Sign-off
--------

``make g1-signoff-slice`` and ``make g1-signoff-top`` with ``SIGNOFF_FLAGS=--record
SIGNOFF_BARS=`` wrote the grade's rows of runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS prf_top_1ghz: 31 passed; not applicable: antenna, faults, record

The frozen check compared each level's ports, pin shapes, pin order and outline with
release 1.2's (4 of 4 items at each level). The slice's first recording run, before the
chain definitions were copied, failed only its rebuilt check.

Own checks
----------

``make g1-own-checks`` passed every check on the final views, the spare check among them:
the shift simulation through all 15 chains (11,090 of 11,090 cells known after both
captures, the 162 spare flops included), the chain check (12 chains of 739, one of 740 and
two of 741, spread 0.3%), BIST with a stuck bit in each of the 34 SRAMs, the four-state
reset check, hold buffers (slice 3.08%, top 7.15%), SLVT (slice 0.10%, top 3.10%), shift
edges (1.91 ns apart at least), drop in shift (slice 0.23%, top 0.99%), flat timing (below),
the floorplan checks and the fault bench with its nine mutants, all caught.

.. code-block:: text

   pass  flop_clocks  17 clusters on clk
   pass  coverage_slice  17 clusters, 332,424 sites, worst 19.95 um of 20 um at (127.36, 23.62) um in ROW_79_5
   pass  share  35.94 um2 of spares in 1877.77 um2 of standard cells: 1.91% (limit 3%)
   pass  count  17 clusters, 306 instances, as in the floorplan (17 clusters, 306 instances)
   pass  flop_clocks  1 cluster on axi_clk, 8 clusters on top_clk; AXI pins' centroid at (29.7, 322.9) um, reach 25 um
   pass  coverage_top  9 clusters, 292,865 sites, worst 24.11 um of 25 um at (2.19, 282.82) um in ROW_1039_1
   pass  coverage_channel  16 clusters, 269,016 sites, worst 34.99 um of 35 um at (2.19, 37.94) um in ROW_132_1
   pass  share  41.19 um2 of spares in 1639.65 um2 of standard cells: 2.51% (limit 3%)
   pass  count  25 clusters, 418 instances, as in the floorplan (25 clusters, 418 instances)
   pass  placement  418 spares FIXED where the floorplan put them

The counts after routing equal the floorplan's: 306 spare cells in the slice and 418 at
the top, each on the cell, place and orientation that the floorplan gave it. ``make
g1-spare-cases`` failed the check on each of its twelve bad inputs, on the item named and
no other. The slice's floorplan stage read 48.00% for the netlist and 48.49% with the
spares, against 47 to 49%.

Before and after
----------------

``make spare-comparison BASE_BUILD=...`` sets release 2.0's grade (the recording and own
check runs of run record Speed grade 3, kept from that build) beside the base with spares.
Setup at SS and hold at FF are sign-off's, per mode:

=====================================  =========  =========  =========  =========
Figure                                 Slice 2.0  Slice 2.1  Top 2.0    Top 2.1
=====================================  =========  =========  =========  =========
setup, func (ps)                       153.5      128.4      87.8       72.3
setup, capture (ps)                    86.5       64.8       87.8       72.3
setup, shift (ps)                      858.1      779.9      127.9      121.0
hold, func, capture, shift (ps)        12.2       12.6       14.8/15.5  19.7
power at the workload (mW)             23.67      23.74      108.27     108.81
leakage at the workload (uW)           1.95       2.17       3.07       7.02
cell area (um2)                        1,841.6    1,877.8    1,535.7    1,639.7
utilization (%)                        51.8       52.3       80.6       80.8
placed cells, spares apart             12,128     11,984     12,727     13,576
spare cells                            0          306        0          418
hold buffers (% of cell area)          3.28       3.08       4.90       7.15
SLVT (% of logic cells)                0.23       0.10       0.08       3.10
wirelength (um)                        160,284    161,137    123,187    123,533
clock latency at SS (ps)               143.7      136.4      308.8      338.7
clock skew (ps)                        27.3       18.9       16.4       9.4
chains (flops)                         3 x 729,   3 x 739,   14 x 729,  12 x 739,
                                       203        207        730        740, 741
=====================================  =========  =========  =========  =========

=====================================  =========  =========
Flat timing                            2.0        2.1
=====================================  =========  =========
setup at SS, func (ps)                 76.6       77.3
setup at SS, capture (ps)              41.7       21.9
setup at SS, shift (ps)                122.3      118.8
hold at FF, func and capture (ps)      14.2       7.0
hold at FF, shift (ps)                 14.2       13.3
=====================================  =========  =========

The slice lost 22 ps of setup in capture and the flat design 20 ps, on a placement that
the fixed spares and the new chains changed. The top's setup fell by 15 ps under the
deeper hold repair. Both keep their slack at 1.0 ns. The top's leakage more than doubled,
to 7 uW, from its SLVT cells, which is nothing beside its 108.8 mW at the workload.

What went unchecked
-------------------

The cases of the spare check name clusters (s08, t06) and pins of this layout, so a new
plan may call for new names there, and they then fail rather than pass. The check follows
scan chains through buffers and inverters without tracking their polarity. The planner's
lattice and pair search keep the fewest clusters that they find, which is not shown to be
the least possible. The top's hold buffers stand at 7.15% of its cell area, 0.85 points
under the limit.
