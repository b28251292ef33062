Power 2: the late write-back stages held in place
=================================================

Stages 1 and 2 of each bus stay registers; stages 3 and 4 become two entries per bus,
written from stage 2 in turn under an ICG each, with a one-bit pointer
(``eco/prf_slice_1ghz_base2.rtl.patch``, applied by ``make s2-src`` to ECO 2's copy of the
sources; Specification, Held write-back stages). Each operand's registered select is
converted to the entry that holds its stage before the crossbar.

Area count
----------

The count (Physical design derivations, The grade's second slice base) gave about 4.5 um2
for this form against about 37 um2 left in the frozen outline, and about 190 um2 for the
form that holds every stage in place, which does not fit. Synthesis gave:

==========================  =================  ==================
Figure                      release 2.1 slice  second slice base
==========================  =================  ==================
cells                       9,413              9,094
registers                   2,390              2,391
clock gates                 0                  4
area                        3,292.9 um2        3,280.2 um2
utilization at floorplan    48.00%             47.82%
with spares                 48.49%             48.31%
==========================  =================  ==================

Synthesis also put SLVT on 465 of the 768 operand output inverters (5.2% of its cells),
since its estimate counts a deeper tree behind the gates. The base's settings keep SLVT out
of every repair, and none is left after the placement stage.

Function
--------

The locked bench with ECO 1's and ECO 2's bench patches passed on the new sources in
Verilator from random register values (workload, random, directed, reset, capture and BIST
runs). The fault bench passed its clean run on the new sources in the simulator, and its nine
kept mutants failed (``make s2-check-faults``).

The proof (``make s2-proof``, ``scripts/held_stages_proof.*``, SBY on Yosys) compares the
released slice and the new one at every port with ``scan_en`` low. The SRAM macros are cut
points: their inputs in both slices must be equal, and each macro's read data is shared
with its same-named twin. The clock gates use a model of the kit's ICG (latch open while
CLK is low). The induction step assumes the mapping (stage 3 = entry ``newest``, stage 4 =
entry ``newest - 1``, every other register equal) with the registered reset high, and must
give it again one cycle later with equal outputs. The bounded check starts from any stage,
entry and pointer values with the rest equal and must reach the mapping in D = 4 cycles:

.. code-block:: text

   held stages, induction step: PASS
   held stages, bounded reach of 4 cycles: PASS

The two took 27 and 8 s. A reach of 3 cycles fails (a difference entering stage 1 reaches
stage 4 in cycle 3), and with the reset assumption removed the step fails, since a reset
cycle returns the pointer to entry 0 while the data moves on. The proof therefore says
nothing of the cycles during a reset or the first D cycles after it, in which the top
selects no stage (Specification, Held write-back stages). The failing case
(``make s2-proof-case``) changes one line so that operand 0 reads every held stage from the
newest entry; the step fails at operand 0 with select 6 (bus 0, stage 4) and the pointer at
1:

.. code-block:: text

   failed as it must: ... failed assertion held_stages_proof.\g_step.operand_ports ... step 1

Not covered by the proof: shift (``scan_en`` is tied low), four-state behaviour, and the
gated clocks' timing. The reach check asserts the write-back mapping only.
