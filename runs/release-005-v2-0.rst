Release 2.0
===========

Release 2.0 is commit 6582e41 (tag ``v2.0``). It holds two speed grades: release 1.2
(release 1.1 with ECO 1, at 850 MHz) and the 1.0 GHz grade, release 1.2's function laid out
again at a 1.000 ns core clock in the same outline and pins (run records Speed grade 1 to
3). We cloned that commit into an empty folder with an empty ``build/`` and ran, with an
empty HOME::

  make signoff THREADS=8

It took 3,879 s (65 minutes) on 15 cores at a thread count of 8, and ended with exit status
0. The run built both levels of release 1.1 to GDS, ECO 1 on the release's routed top and
both levels of the 1.0 GHz grade, and ran the sign-off command with the release bars on all
five configurations::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS prf_top_1ghz: 31 passed; not applicable: lock, antenna, faults

The clone has no locked limits beside it, so the lock check is not applicable there. Each
record check compared the run's figures with runs/signoff.csv and passed. The grade's
``frozen`` checks held its ports, pin shapes, pin order and outline to release 1.2's slice
and ECO 1's top, built earlier in the same run.

Release 1.2 in this run
-----------------------

``make check-release-defs`` compared release 1.2's final DEFs with the checksums of its
release record (runs/release-1.2-defs.sha256), and all three were equal byte for byte::

  build/prf_slice/final/prf_slice.def: OK
  build/prf_top/final/prf_top.def: OK
  build/eco1/final/prf_top.def: OK

Its hand-off views were built from ECO 1's database and read back, their Liberty came within
4.8 ps of the ECO's sign-off, and every own check passed on its views, as in release 1.2.

The 1.0 GHz grade in this run
-----------------------------

The grade's final DEFs of this run equal those of the recording runs of Speed grade 3:

====================================  ================================================================
DEF                                   SHA-256
====================================  ================================================================
prf_slice, 1.0 GHz                    b5763babbe3c26e2d2394abfbb282344b2490e3c3a7a5f334989dae4a399a6b0
prf_top, 1.0 GHz                      3e32426234001033bb673a494df32fc57047ee2eaf23b9d6e084e133b80981c3
====================================  ================================================================

``make g1-handoff`` built the grade's views from its database into build/1ghz/handoff and
read each one back, and their Liberty came within 4.3 ps of the grade's sign-off at 22
ports. ``make g1-lef-compare`` found the grade's LEF abstracts equal to release 1.2's::

  compared prf_top: outline, 4553 pins (2 supply), 4590 shapes (39 supply)
  compared prf_slice: outline, 1109 pins (2 supply), 1161 shapes (54 supply)

``make g1-own-checks`` passed every own check on the grade's views. ``make
grade-comparison`` and ``make instance-counts`` in the run's folder gave the figures of run
record Speed grade 3 unchanged, among them:

===================================  ==========================  ==========================
Figure                               Release 1.2, 850 MHz        1.0 GHz grade
===================================  ==========================  ==========================
Setup at SS, slice                   +187.6 ps (capture)         +86.5 ps (capture)
Setup at SS, top                     +79.0 ps (shift)            +87.8 ps (func, capture)
Hold at FF, slice and top            +14.7, +15.5 ps             +12.2, +14.8 ps
Flat setup at SS, worst mode         +48.3 ps (capture)          +41.7 ps (capture)
Flat hold at FF, worst mode          +10.5 ps (func, capture)    +14.2 ps
Static drop at the workload          slice 0.27%, top 1.05%      slice 0.32%, top 1.24%
Power at the workload (TT)           92.1 mW                     108.3 mW
Placed instances, fill left out      75,754                      76,089
===================================  ==========================  ==========================

The first run of this commit's predecessor, e9d01c1, stopped at the grade's sign-off
(exit 2 after 2,482 s): on a clean checkout its sign-off targets asked for the grade's
layout before its synthesized netlists existed. Release 1.2's part of that run had passed.
Commit 6582e41 makes those targets synthesize first, and the run above is of that commit.

CI (``.ci/run``) passed on a clean clone of commit 491b30b, which adds a bad-input case and
documents to 6582e41, in 409 s with an empty HOME.
