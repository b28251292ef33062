Release 1.2
===========

Release 1.2 is commit 73b6589 (tag ``v1.2``): release 1.1 with ECO 1, in which CNT_REPLAY
counts only the requests that lost arbitration (run record ECO 1). We cloned that commit
into an empty folder with an empty ``build/`` and ran, with an empty HOME::

  make signoff THREADS=8

It took 2,321 s (38 minutes) on 15 cores at a thread count of 8, and ended with exit status 0. The
run built both levels of release 1.1 to GDS, then the ECO on the release's routed top, and
ran the sign-off command with the release bars on all three::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults

The clone has no locked limits beside it, so the lock check is not applicable there; in the
recording runs, made where the locked limits are present, the same checks pass with the
lock check counted (slice 30, top 31, ECO 31). Each record check compared the run's figures
with runs/signoff.csv and passed: the slice's and the top's rows are those of release 1.1,
the ECO's was written by its recording run.

The release's layouts
---------------------

The final DEFs of the release's own build are byte for byte those of release 1.1, built
from a clean clone of 76dbba1 (``make layout THREADS=8``), and the ECO's DEF is that of the
recording run of ECO 1:

====================================  ================================================================
DEF                                   SHA-256
====================================  ================================================================
prf_slice (release 1.1, and here)     e9ab9ecbcaba7a622d5c7d0bad2a9cb7254bb14225ad2ec4436f40be13155711
prf_top (release 1.1, and here)       68633758f4677365f560ee35db66754a7e2346153be09a507b3a87e5e07bccf9
prf_top with ECO 1                    37dac6d1173556a6a676177c794ce7fa98141d950db3de41cf33abeb8d10a993
====================================  ================================================================

The ECO's GDS differs from that of the recording run only in the dates of its library and
cell headers, which the GDS merge writes; every other record of the two streams is equal.

Hand-off views and own checks
-----------------------------

The same run built the hand-off views from the ECO's database, read each one back and
compared the top's Liberty with the ECO's sign-off (largest difference 4.8 ps against a limit
of 5 ps); the committed chain definitions under ``eco/handoff`` equal the built ones. It ran
every own check on the ECO's views::

  replay count: PASS
  fault bench: PASS
  eco1-tb: PASS
  fault bench mutants on the patched copy: all 9 caught
  own checks: all passed

===================================  ==========================  ==========================
Figure                               prf_slice                   prf_top with ECO 1
===================================  ==========================  ==========================
Setup slack at SS, worst mode        +187.6 ps (capture)         +79.0 ps (shift)
Hold slack at FF, worst mode         +14.7 ps (shift)            +15.5 ps (shift)
Flat hierarchy hold at FF            -                           +10.5 ps (func, capture)
Static drop, worst rail              0.27%                       1.05%
Power at the workload (TT)           20.2 mW                     92.1 mW
Die                                  8,114.8 um2 (goal 8,115)    45,059 um2 (goal 45,060)
Placed instances, fill left out      14,517                      17,686 (17,682 in 1.1)
ECO: cells added, removed, moved,    -                           16, 12, 0, 0 (goals 16, 23,
resized                                                          0, 0); 858 nets rerouted
Mutants caught by sign-off           29 of 30, 14 of 20          27 of 30, 18 of 20
(all, control)
===================================  ==========================  ==========================

``make instance-counts`` on the run's layouts gave the placed instances::

  prf_slice: 14,517 placed (12,131 cells, 2,378 taps, 8 SRAMs), 102,662 fill left out
  prf_top: 17,682 placed (12,376 cells, 5,304 taps, 2 SRAMs), 228,185 fill left out
  block: 75,750 placed (4 x 14,517 + 17,682)
  prf_top: 17,686 placed (12,380 cells, 5,304 taps, 2 SRAMs), 228,164 fill left out    (ECO 1)
  block: 75,754 placed (4 x 14,517 + 17,686)                                           (ECO 1)

Figures on paths into or out of the SRAMs, the power and the drop rest on the SRAMs'
typical-only views and the specification's estimate of their power, so they are estimates.

A first release run, on commit 5c7836e, passed in the same way (40 minutes 52 s), but make
warned of circular dependencies while it built the hand-off views: the ECO's targets pointed
the release's folder variables at the ECO's folders, which tied the release's finish stage
to the ECO's. Nothing was rebuilt, but such a graph can skip a stage, so the hand-off views
now take the top's final folder under a name of their own, and the release was run again
on 73b6589.

CI (``.ci/run``) on a clean clone of 73b6589 failed once: the sign-off command could not
start one of the top's mutant bench scripts ("Text file busy") while the top's and the
ECO's mutant runs went side by side. Commit 84fbca1 runs the ECO's after the top's, and CI
passed on a clean clone of it in 253 s. Later commits also add the floorplan check of the
ECO's final DEF to its own checks (``check-floorplan-eco1``, 16 items passed on the DEF of
this run, which is byte for byte the one above) and change documents only.

What is open: the three mutants of sign-off's draw that survive every bench, listed with
their reasons in the specification (Mutants that survive), as in release 1.1.
