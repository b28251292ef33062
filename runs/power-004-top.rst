Power 4: the third top base and the two bases against release 2.3
=================================================================

The third top base (``make b3-layout THREADS=8``) is release 2.2's top, ECO 2's netlist,
laid out with release 2.3's settings on the second slice base. Release 2.3's tree stage
reads copies of the slice's models whose insertion is the slice's register mean, measured
on the routed slice, plus a bias that takes each slice out of the tree early, so that the
trim after the tree can only delay it (run record Clock alignment 2). Here the copies were
made again from the new slice (``make b3-tree-views``), whose registers sit later behind
its clock pin (97 ps at FF against 78 ps in release 2.1's slice, Physical design
derivations, The grade's second slice base).

Alignment runs
--------------

=====  ========================================  =====================  ==================
Run    Slice and bias (FF, SS)                   after the tree, FF     final, FF / SS
=====  ========================================  =====================  ==================
1      run 6's slice, 12 and 20 ps               slice 0 +8.2 ps        +6.4 / +10.2 ps
2      run 6's slice, 24 and 32 ps               all early              +1.4 / +7.8 ps
3      run 11's slice (RVT tree), 24 and 32 ps   slice 0 +8.6 ps        +9.8 / +31.0 ps
4      run 13's slice, 24 and 32 ps              slice 0 +7.0 ps        +5.3 / +13.3 ps
5      run 13's slice, 36 and 44 ps              all early              -1.4 / +5.4 ps
final  final slice, 36 and 44 ps                 all early              -1.2 / +4.5 ps
=====  ========================================  =====================  ==================

The figures are the worst slice against the top's mean, from the flow's trim after the
tree and from the clock insertion report on the final layout (runs 2, 5 and the final; the
trim's own reading on extracted wires for the others). The tree builder adds buffers in
whole levels, so one bias can leave a slice early in one run and a level late in the next;
two levels of bias took every slice out early in both runs that had it, and the trim then
brought each within its aim. Run 3 showed that a slice tree of RVT cells cannot be aligned
with the top's LVT tree at both corners (run record Power 3).

On run 13's slice the flat check read slice 3's BIST compare in capture at 35.4 ps, under
its 40 ps, and the final slice keeps 54 ps there (run record Power 3); flat capture then
read 43.2 ps.

The base
--------

The recording run of sign-off (final DEF SHA-256 begins c3ca1b1e) passed every check but
four goals, and its levels check is open where the slice's run is:

.. code-block:: text

   OPEN  levels       fail prf_slice: build/signoff/prf_slice_1ghz_base2/report.json says OPEN
   FAIL  goals        12 of 16 items passed
           fail power_mw: 105.82 (at most 105.4)
           fail leakage_power_mw: 0.0036438 (at most 0.0033085)
           fail setup_slack_func_SS_ns: 0.094493 (at least 0.1053)
           fail setup_slack_capture_SS_ns: 0.094493 (at least 0.1053)

The block's power follows the slices': four slices at 23.102 mW, 0.10 mW each over their
goal, while the top's own power, 13.411 mW, stays within release 2.3's 13.431 mW (``make
b3-top-power``). The top's leakage is 0.34 uW over release 2.3's because its repairs left
0.39 uW more in LVT logic (1.35 against 0.95 uW), and the top's flow recovers SLVT only;
an LVT recovery as the slice's was tried on the final layout: with LVT cells taking RVT
twins in the tree stage where 115 ps of setup at SS stay in the flow (625 swapped, 315
kept), sign-off's power run read 3.08 uW, within the goal, but setup at SS fell to 84.8 ps
and hold at FF to 4.8 ps, under the flat check's 5 ps, since the recovered cells sit on the
input paths that set the setup figure (below). The try was not kept. Setup at SS reads 94.5 ps in func and
capture, 20.8 ps under release 2.3's, on ``req_valid[2]`` into ``u_arbiter.valid_q[2]``: the
input budget counts from the mean clock arrival, which the new slice's later registers
moved 19 ps later, while that register sits 51 ps before the mean on an early leaf. The
flow read it alike (91.9 ps), but repairs setup only to release 2.3's 10 ps margin.

Two more runs tried the setup goal; sign-off's slack and power checks read them
(``signoff run --only slack,power``, the top's own power without the slices):

=========================================================  ========  =========  ========  =======
Run                                                        setup SS  leakage    own mW    hold FF
=========================================================  ========  =========  ========  =======
final (setup repair to 10 ps, release 2.3's)               94.5 ps   3.64 uW    13.41     6.2 ps
LVT recovery above 115 ps                                  84.8 ps   3.08 uW    13.37     4.8 ps
setup repair to 110 ps in the tree stage                   113.5 ps  6.59 uW    13.75     6.1 ps
both                                                       98.0 ps   6.29 uW    13.68     7.3 ps
=========================================================  ========  =========  ========  =======

The repair reaches the setup goal by taking LVT cells, which doubles the top's leakage and
takes its own power over release 2.3's, and the LVT recovery meets the leakage goal by
slowing the same input paths. Neither was kept; a repair that sizes within RVT on those
paths is the next step. The four goals stand in ``signoff/pending``.

The own checks (``make own-checks-b3``) passed on both bases' views: x check, chains
(12 x 739, 2 x 742 and 743 flops, 0.5% apart), the shift simulation through all 15 chains,
BIST on the netlists (clean, and each of 34 stuck bits in its own place), shift edges,
drop in shift, flat timing, hold buffers, SLVT, floorplan and spare checks on both levels,
the clock insertion report, the slice clock groups, hold by class and the fault bench on
the new sources. The floorplan check first failed on the final slice: a repair had put
the scan input of the register after ``u_bist.active`` behind two inverters, and the
check followed buffers only. It now follows a pair of inverters too, release 2.1's slice
still passes, and ``make b3-floorplan-case`` sees it fail on a chain cut at that register.

Against release 2.3 (its recording runs and own checks):

=======================================  ==================  ==================
Figure                                   release 2.3         third top base
=======================================  ==================  ==================
block power at the workload              108.38 mW           105.82 mW
top's own power                          13.43 mW            13.41 mW
top leakage                              3.31 uW             3.64 uW
setup at SS, func and capture            +115.3 ps           +94.5 ps
setup at SS, shift                       +118.7 ps           +122.3 ps
hold at FF, func and capture             +6.7 ps             +6.2 ps
hold at FF, shift                        +10.4 ps            +9.5 ps
hold at SS, func and capture             +29.2 ps            +26.8 ps
flat setup at SS, func                   +100.1 ps           +90.4 ps
flat setup at SS, capture                +21.9 ps            +43.2 ps
flat setup at SS, shift                  +117.6 ps           +120.3 ps
flat hold at FF, func and capture        +7.3 ps             +5.7 ps
flat hold at FF, shift                   +7.7 ps             +7.6 ps
slices against the top, FF (worst)       -0.3 (2.2) ps       -0.5 (1.2) ps
slices against the top, SS (worst)       -0.6 (7.5) ps       -0.7 (5.5) ps
hold by class, worst difference          0.66 ps             1.14 ps
hold buffers                             2.52%               2.73%
SLVT cells                               0.00%               0.00%
cell area                                1,535.0 um2         1,502.2 um2
placed cells                             12,823              13,045
wire length                              123,212 um          124,025 um
chains                                   12 x 739, 3 x 741   12 x 739, 2 x 742,
                                                             743
drop at the workload                     1.24%               1.21%
drop in shift, VDD / VSS                 0.86 / 0.99%        0.86 / 0.99%
=======================================  ==================  ==================

The base's hand-off views were built and read back (``make handoff-b3``). Every read-back
check passed, the chain definitions equal ``handoff/base3/``, and the Liberty reads within
3.8 ps of sign-off at the compared ports (``scan_out[3]`` setup at SS). Sign-off lists the
hold of ``axi_wdata[1]`` at every corner here, as release 1.2's list asks, but for the AXI
address only ``axi_awaddr[4]``, which stands in for ``axi_awaddr[3]``. The comparison still
fails, as it must, on sign-off's verdict: views are handed off only from a signed-off
layout, so the base's views wait for its open goals.

The power breakdown of the base (``make b3-power-breakdown``) totals 105.901 mW against
sign-off's 105.817 mW (+0.08%): the top's own clock network 2.69 mW, combinational logic
3.84 mW, register data 1.02 mW, hold buffers 0.19 mW, SRAMs 4.34 mW and ports 2.07 mW,
against 2.65, 3.89, 0.99, 0.18, 4.39 and 2.07 mW in release 2.3; the mask bypass stages draw
1.06 mW (1.02 mW).

Releases kept
-------------

The slice's tree, route and setup scripts and the SLVT recovery gained hooks that only
the second slice base's settings use. After them, release 1.2's three final DEFs equal its
record (``make check-release-defs``), release 2.1's grade DEFs equal theirs (``make
check-grade-defs``), and ECO 2's and release 2.3's final DEFs equal those of their recording
runs (SHA-256 beginning 0cc79e69 and a4235f4b), each rebuilt by make in this work.
