Clock alignment 3: the hold margins taken back
==============================================

With the slices' registers on the top's mean (run record Clock alignment 2), the margins of
the grade's top were derived again (Physical design derivations, The top's clock tree
across the levels) and the recovery targets made limits: hold buffers at most 4.9% of the
top's cell area and SLVT at most 0.5% of its cells in the base's own checks
(``make own-checks-b2``), and power, leakage, setup per mode and hold per mode as goals of
``signoff/prf_top_1ghz_base2.toml``. Every figure of the base here comes from
``make b2-layout THREADS=8`` with the tree of run 11 of Clock alignment 2 (the final DEF's
SHA-256 begins a4235f4b), the recording run of sign-off on it and its own checks. The
margin runs were made on the trees of earlier runs there.

Margin runs
-----------

The first try, on the tree of run 2 of Clock alignment 2, repaired hold to 10 ps after the
tree and 8 ps routed. Hold buffers fell to 2.69% of the top's cell area, but SLVT stood at 2.04% of
its cells, over the 0.5% target:

.. code-block:: text

   hold buffer share 2.69% of cell area (limit 4.9%)
   SLVT cells 257 of 12576, 2.04% (limit 0.5%)
   FAIL SLVT cells are 2.04% of cells, limit 0.5%

Synthesis leaves 86 SLVT cells (77 of them INVx1), the placement stage's timing-driven
repairs took the count to 411 and the tree stage's repair back to 257, so the SLVT came from
the repairs, not from paths that need it; the base had 85 ps of setup. The base's settings
now keep SLVT out of every repair and swap the cells left by synthesis for LVT where 20 ps
of setup at SS stay (``flow/vt_recovery.tcl``). In the next run none was left.

On the aligned tree with margins of 10 and 8 ps, hold by class read every port class 0.27
ps worse flat than in the top's own timing, and the worst flat hold at FF was 8.55 ps
(``mask_results``). The routed margin is then the flat floor of 5 ps, 0.3 ps for that
difference and 0.3 ps for the flat check's two-corner session, 5.6 ps, rounded to 6 ps.
The tree stage's estimates read hold 2.5 ps better than the global routes of the same run
(10.1 ps at the end of the tree stage, 7.6 ps at the start of the route stage), so the
tree repairs to 9 ps. The base was built with 9 and 6 ps.

The base
--------

Sign-off passed with all 16 goals (``SIGNOFF PASS prf_top_1ghz_base2: 31 passed``), and
every own check passed. Against release 2.1's grade top (its recording run and own checks,
the same slice):

=======================================  ==================  ==================
Figure                                   release 2.1 grade   second base
=======================================  ==================  ==================
setup at SS, func and capture            +72.3 ps            +115.3 ps
setup at SS, shift                       +121.0 ps           +118.7 ps
setup at FF, func                        +194.4 ps           +216.0 ps
hold at FF, func and capture             +19.7 ps            +6.7 ps
hold at FF, shift                        +19.7 ps            +10.4 ps
hold at SS, func and capture             +50.2 ps            +29.2 ps
flat setup at SS, func                   +77.3 ps            +100.1 ps
flat setup at SS, capture                +21.9 ps            +21.9 ps
flat setup at SS, shift                  +118.8 ps           +117.6 ps
flat hold at FF, func and capture        +7.0 ps             +7.3 ps
flat hold at FF, shift                   +13.3 ps            +7.7 ps
slices against top at FF, SS (mean)      -16.2, -34.4 ps     -0.3, -0.6 ps
clock latency and skew (sign-off)        338.7, 9.4 ps       344.1, 26.1 ps
hold buffers, share of top cell area     7.15%               2.52%
SLVT, share of top cells                 3.10% (434)         0.00% (0)
top cell area                            1,639.7 um2         1,535.0 um2
top instances placed (cells)             19,300 (13,994)     18,129 (12,823)
top wirelength                           123,533 um          123,212 um
power at the workload, TT                108.8 mW            108.4 mW
top leakage                              7.02 uW             3.31 uW
chains                                   12 x 739, 740,      12 x 739, 3 x 741,
                                         2 x 741, 0.3%       0.3%
static drop, top                         1.24%               1.24%
drop in shift, top (own check)           0.99%               0.99%
=======================================  ==================  ==================

Flat capture is slice 3's BIST compare in both, inside the slice as released
(``u_slice3/u_bist.element[2]`` to ``u_slice3/u_bist.fail``, 21.896 ps on release 2.1's grade
and 21.897 ps on the base), so it cannot move without a new slice. Sign-off's hold at FF
came to 6.7 ps. Sign-off's clock
skew figure grew from 9.4 to 26.1 ps and passes its clocks check; we did not trace which
pair of registers sets it.

Worst hold at FF by class, flat and in the top's own timing (``make g1-hold-classes``,
``make b2-hold-classes``):

=================  ===============  ===============  ===============  ===============
Class              2.1 flat         2.1 top          base flat        base top
=================  ===============  ===============  ===============  ===============
requests           7.17             21.02            7.15             7.81
mask requests      8.58             22.44            7.69             8.35
results            7.70             21.55            7.25             7.91
mask results       7.09             20.95            7.29             7.95
rst_n              10.14            24.00            10.61            11.27
clk_axi_en         7.85             21.70            7.46             8.12
AXI inputs         21.56            21.56            8.46             8.46
slice result pins  11.40 to 16.07   24.78 to 29.50   8.63 to 11.11    8.78 to 11.10
=================  ===============  ===============  ===============  ===============

The worst ends are the same kinds of path in both (``req_tag`` into ``u_arbiter.tag_q``,
``mask_wb_data`` into ``u_mask.stage_data_q``, ``wb_data`` into the slices' write-back
stages). The AXI inputs now get 8.5 ps, near the margin that the base repairs to, where the
grade's deeper margin gave them 21.6 ps.

What stays unchecked: the margin rests on the 0.3 ps difference of the margin runs. The
final layout read 0.66 ps, and its flat hold at FF is 7.3 ps, over the floor. The SLVT recovery's 20 ps is a setting, not derived; no cell was left to need it.
