Power 5: LVT cells and hold buffers recovered on the routed third top base
=========================================================================

Run record Power 4 left the third top base short of two goals that the top's own layout
decides: leakage (3.64 against 3.31 uW) and setup at SS in func and capture (94.5 against
105.3 ps). Both tries there worked in the tree stage, on estimated wires. This run moves the
recovery onto the routed top (``flow/top_recovery.tcl``, called from the routed hold stage
``flow/top_eco.tcl`` through hooks that only the base's settings fill).

Cause
-----

The setup miss is an input path, ``req_valid[2]`` through an AND3 into
``u_arbiter.valid_q[2]``. Its budget counts from the mean clock arrival. With the derates,
the flip-flop's clock came 51 ps before the reference at SS, which setup pays for, and 28
ps after it at FF, which hold pays for. On the final layout the path carried two hold
buffers, a BUFx4 from the tree stage and a BUFx2 from the routed repair, 30 ps at FF and
67 ps at SS.
Sign-off read its hold at FF at 19.3 ps, 13 ps above the routed repair's 6 ps margin:

.. code-block:: text

   req_valid[2] -> u_arbiter.valid_q[2]  hold FF, sign-off
     _06204_/Y (AND3x1_ASAP7_75t_R)      12.32  222.05
     hold8034/Y (BUFx4_ASAP7_75t_R)      17.53  239.58
     hold8070/Y (BUFx2_ASAP7_75t_R)      12.57  252.15
                                                 19.32   slack (MET)

A hold buffer costs a path about 2.45 times its FF delay at SS (BUFx2 to BUFx8 and the HB
cells measured in place on two paths), so the 13 ps of surplus hold cost 32 ps of setup.
The tree stage repairs hold on estimated wires, and the routed repairs of both modes then
add what they find short; neither takes anything back. The same held for ``valid_q[5]``
and for ``rst_n`` into ``u_reset.sample_q``, which axi_clk captures (103.1 ps, also under the
goal).

The leakage is LVT logic left by the repairs (1.35 against 0.95 uW in release 2.3, run
record Power 4), which the top's flow never took back.

Fix
---

* On the extracted wires, before the functional mode's routed hold repair, every LVT cell
  outside the tree and the spares takes its RVT twin where 110 ps of setup at SS stay
  (``ROUTED_LVT_SLACK_PS``): 636 cells swapped, 304 kept. The twins share footprint and pins,
  so no wire changes.
* The functional stage writes its routed ends under 115 ps of setup at SS with their hold
  (``5_eco_func_short_ends.tsv``, 92 ends). After the shift mode's repair, the shift stage
  takes the hold buffers off each such end's worst hold path, largest first, and gives each
  one left the fastest of seven RVT buffers, wherever the hold at that end keeps the routed
  repair's 6 ps and 3 ps more in both modes: the shift mode's as timed there, the functional
  mode's as written less the delay taken. The changed nets are routed with the repair's.

Runs
----

Each run went through the routed stages (``make b3-layout THREADS=8``, 3.5 minutes) and
sign-off's slack and power checks (``signoff run --only slack,power``, the top's own power
without the slices):

====  ===================================================  ========  ========  =======  =======
Run   Recovery                                             setup SS  leakage   hold FF  flat
                                                                                        hold FF
====  ===================================================  ========  ========  =======  =======
1     buffers out before the functional repair, 6-7 ps     (flow     --        --       --
                                                           92.5)
2     buffers out after the functional repair, 6 ps        95.8 ps   3.03 uW   5.0 ps   --
3     after the shift repair, out or BUFx2, 6 ps           114.0 ps  3.03 uW   4.8 ps   --
4     run 3, 8 ps where axi_clk captures                   114.0 ps  3.03 uW   5.8 ps   4.5 ps
5     out or the fastest of seven sizes, 9 ps              106.9 ps  3.03 uW   5.9 ps   5.8 ps
====  ===================================================  ========  ========  =======  =======

Every run had the LVT recovery. In run 1 the functional repair put a BUFx2 back on
``valid_q[2]``; in run 2 the shift mode's repair, which times the flip-flops' data pins with
scan enable free, put one back on ``valid_q[5]``, so the recovery moved to the shift stage,
where it sees that mode itself and reads the functional mode from the file. Run 3 met the
setup goal, but sign-off read ``u_reset.sample_q`` at 4.8 ps, 1.3 ps under the flow's estimate:
with both corners loaded, a generated clock's latency takes in part of the slow corner's
(``signoff help closing``). Run 4 kept 2 ps more there, and the own flat check then failed
at 4.5 ps on ``mask_req_tag[7]``: flat timing read the recovered input paths 1.9 to 2.4 ps
under the flow's estimate, and sign-off 1.0 to 1.6 ps. Run 5 keeps 3 ps more on every
recovered end and, where a buffer cannot go, sizes it down to the fastest buffer that still
holds, which gives finer steps than BUFx4 to BUFx2 (``valid_q[2]`` took two BUFx6f, 6.8 ps
less at FF). One buffer came out and 16 were resized.

The base
--------

The recording run of sign-off (final DEF SHA-256 begins 9dc4e0ec) passed every check but
the block's power goal, which follows the slices, and the levels check, which is open
where the slice's run is:

.. code-block:: text

   OPEN  levels       fail prf_slice: build/signoff/prf_slice_1ghz_base2/report.json says OPEN
   OPEN  goals        15 of 16 items passed
           fail power_mw: 105.8 (at most 105.4)
   SIGNOFF OPEN prf_top_1ghz_base3 (not signed off): 29 passed; open: levels, goals

The top's own power fell from 13.411 to 13.393 mW (``make b3-top-power``), and the block's
from 105.82 to 105.80 mW: four slices at 23.102 mW leave it 0.40 mW over its goal, which
stays in ``signoff/pending`` with the slice's two goals. The slice's sign-off was run again
first (``make s2-signoff``, SIGNOFF OPEN on its two goals, figures unchanged), since its
GDS had been merged again after its recording run and the top's levels check wants a run
on the same GDS. The own checks (``make own-checks-b3``) passed on both bases' views. The
breakdown (``make b3-power-breakdown``) totals 105.883 mW against sign-off's 105.800 mW
(+0.08%), with the top's hold buffers at 0.194 mW and its combinational logic at 3.831 mW
(0.19 and 3.84 mW in Power 4). The hand-off views were built and read back (``make
handoff-b3``), with Liberty within 4.2 ps of sign-off at the compared ports; the comparison
fails, as it must, on sign-off's OPEN verdict.

Against release 2.3 (its recording runs and own checks) and run record Power 4:

=======================================  ==================  ==================  ==================
Figure                                   release 2.3         Power 4             Power 5
=======================================  ==================  ==================  ==================
block power at the workload              108.38 mW           105.82 mW           105.80 mW
top's own power                          13.43 mW            13.41 mW            13.39 mW
top leakage                              3.31 uW             3.64 uW             3.03 uW
setup at SS, func and capture            +115.3 ps           +94.5 ps            +106.9 ps
setup at SS, shift                       +118.7 ps           +122.3 ps           +122.3 ps
hold at FF, func and capture             +6.7 ps             +6.2 ps             +5.9 ps
hold at FF, shift                        +10.4 ps            +9.5 ps             +9.0 ps
hold at SS, func and capture             +29.2 ps            +26.8 ps            +26.7 ps
flat setup at SS, func                   +100.1 ps           +90.4 ps            +97.6 ps
flat setup at SS, capture                +21.9 ps            +43.2 ps            +43.2 ps
flat setup at SS, shift                  +117.6 ps           +120.3 ps           +120.3 ps
flat hold at FF, func and capture        +7.3 ps             +5.7 ps             +5.8 ps
flat hold at FF, shift                   +7.7 ps             +7.6 ps             +7.5 ps
slices against the top, FF (worst)       -0.3 (2.2) ps       -0.5 (1.2) ps       -0.3 (1.1) ps
slices against the top, SS (worst)       -0.6 (7.5) ps       -0.7 (5.5) ps       -0.5 (5.2) ps
hold by class, worst difference          0.66 ps             1.14 ps             1.61 ps
hold buffers                             2.52%               2.73%               2.77%
SLVT cells                               0.00%               0.00%               0.00%
cell area                                1,535.0 um2         1,502.2 um2         1,502.7 um2
wire length                              123,212 um          124,025 um          124,031 um
drop in shift, VDD / VSS                 0.86 / 0.99%        0.86 / 0.99%        0.86 / 0.99%
=======================================  ==================  ==================  ==================

Hold by class (``make b3-hold-classes``) reads every class of the top's inputs 1.6 ps
worse flat than at the top, where Power 4 read up to 1.1 ps, against a limit of 5 ps. Flat
timing puts the core clock's mean 0.4 ps earlier than the top's own timing; the rest of
the difference was not traced.

Releases kept
-------------

The hooks added to ``flow/top_eco.tcl`` do nothing without the base's settings. After them,
release 1.2's three final DEFs equal its record (``make check-release-defs``), release 2.1's
grade DEFs equal theirs (``make check-grade-defs``), and ECO 2's and release 2.3's final
DEFs equal those of their recording runs (SHA-256 beginning 0cc79e69 and a4235f4b), each
rebuilt by make in this work.
