Release 1.1
===========

Release 1.1 is commit 76dbba1 (tag ``v1.1``). Its RTL, constraints and flow are those of
release 1.0; it adds the bench runs ``capture`` (extended) and ``capture_mask``, the fault
bench and its mutant check, and the rules of the interface specification that these runs
settled (run records Test mode and the return from scan shift, Surviving mutants and the
fault bench). We cloned that commit into an empty folder with an empty ``build/`` and ran,
with an empty HOME::

  make signoff THREADS=8

It took 2,997 s (50 minutes) on 15 cores at a thread count of 8, and ended with exit
status 0. The sign-off command ran with the release bars at both levels::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults

The record check compared every figure with runs/signoff.csv, which the recording runs
wrote on the same layouts with the twelve bench runs (``SIGNOFF_BARS= SIGNOFF_FLAGS=--record``;
the slice's run passed first time, the top's after the reference model's fix for the
netlists' scan shift), and passed; the recorded figures equal those of release 1.0. Both
levels' final DEFs are byte for byte those of the recording runs.

The same run built the hand-off views and read each one back, compared the top's Liberty
with its sign-off (largest difference 4.8 ps against a limit of 5 ps), and ran the own
checks, now with the fault bench::

  fault bench: PASS
  fault bench mutants: all 9 caught
  own checks: all passed

===================================  ==========================  ==========================
Figure                               prf_slice                   prf_top
===================================  ==========================  ==========================
Setup slack at SS, worst mode        +187.6 ps (capture)         +79.0 ps (shift)
Hold slack at FF, worst mode         +14.7 ps (shift)            +15.5 ps (shift)
Flat hierarchy hold at FF            -                           +10.5 ps (func, capture)
Static drop, worst rail              0.27%                       1.05%
Power at the workload (TT)           20.2 mW                     92.1 mW
Die                                  8,114.8 um2 (goal 8,115)    45,059 um2 (goal 45,060)
Mutants caught by sign-off           29 of 30, 14 of 20          27 of 30, 18 of 20
(all, control)
With the fault bench (own figure)    30 of 30, 18 of 20          29 of 30, 20 of 20
===================================  ==========================  ==========================

Figures on paths into or out of the SRAMs, the power and the drop rest on the SRAMs'
typical-only views and the specification's estimate of their power, so they are estimates.
CI (``.ci/run``) passed on a clean clone of 76dbba1 in 273 s. The commits after 76dbba1
change documents only.

What is open: three mutants of sign-off's draw survive every bench and are listed with
their reasons in the specification (Mutants that survive); the slice's control mutants
stay at sign-off's bar, 14 of 20, since sign-off's bench may not reach inside the design.
