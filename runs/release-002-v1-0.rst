Release 1.0
===========

Release 1.0 is commit 8c114ad (tag ``v1.0``). We cloned that commit into an empty folder
with an empty ``build/`` and ran, with an empty HOME::

  make signoff THREADS=8

It took 2,457 s (41 minutes) on 15 cores at a thread count of 8, and ended with exit
status 0. The sign-off command ran with the release bars at both levels::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults

The lock check has nothing to compare in a clone outside the project's folder. The record
check compared every figure with runs/signoff.csv, which the recording runs wrote on the
same layouts (``SIGNOFF_BARS= SIGNOFF_FLAGS=--record``), and passed. The flow is
deterministic at a fixed thread count: the release's top DEF is byte for byte the one of
the recording runs.

The same run then built the hand-off views and read each one back (``make handoff``, all
checks passed, the chain definitions equal to those committed under ``handoff/``), compared
the top's Liberty at SS, TT and FF with its sign-off at 22 ports (``make handoff-compare``,
largest difference 4.8 ps against a limit of 5 ps), and ran the own checks::

  own checks: all passed
  shift check: 2-pulse capture: 10935 of 10935 cells captured a known value, 5365 changed
  shift check: 1-pulse capture: 10935 of 10935 cells captured a known value, 5322 changed

===================================  ==========================  ==========================
Figure                               prf_slice                   prf_top
===================================  ==========================  ==========================
Setup slack at SS, worst mode        +187.6 ps (capture)         +79.0 ps (shift)
Hold slack at FF, worst mode         +14.7 ps (shift)            +15.5 ps (shift)
Flat hierarchy hold at FF            -                           +10.5 ps (func, capture)
Static drop, worst rail              0.27%                       1.05%
Power at the workload (TT)           20.2 mW                     92.1 mW
Die                                  8,114.8 um2 (goal 8,115)    45,059 um2 (goal 45,060)
Synthesized cells                    9,403                       5,269
Mutants caught (all, control)        29 of 30, 14 of 20          27 of 30, 18 of 20
Hold buffers, share of cell area     4.28%                       3.48%
===================================  ==========================  ==========================

Figures on paths into or out of the SRAMs, the power and the drop rest on the SRAMs'
typical-only views and the specification's estimate of their power, so they are estimates.
The commits after 8c114ad change documents only (README, doc/, runs/), which no stage of
the build reads.

What is open: the testbench has no runs that plant SRAM faults, load a conflict counter
near its top, or check the mask operands in test mode and the return from a scan shift,
so the mutants that such runs would catch still survive (the slice's control mutants at
the bar). CI (``.ci/run``) passed on a clean clone of the following documents commit in
284 s.
