Release 2.1
===========

Release 2.1 is commit cea8240 (tag ``v2.1``). It holds release 1.2 (850 MHz) unchanged and
the 1.0 GHz grade's base with spare cells (run record Spare cells 1), which replaces
release 2.0's grade. We cloned that commit into an empty folder with an empty ``build/``
and ran, with an empty HOME::

  make signoff THREADS=8

It took 4,387 s (73 minutes) on 15 cores at a thread count of 8, and ended with exit status
0. The run built both levels of release 1.1 to GDS, ECO 1 on the release's routed top and
both levels of the grade with its spare cells, and ran the sign-off command with the
release bars on all five configurations::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS prf_top_1ghz: 31 passed; not applicable: lock, antenna, faults

The clone has no locked limits beside it, so the lock check is not applicable there. Each
record check compared the run's figures with runs/signoff.csv and passed.

Release 1.2 in this run
-----------------------

``make check-release-defs`` found release 1.2's three final DEFs equal byte for byte to
the checksums of its release record (runs/release-1.2-defs.sha256)::

  build/prf_slice/final/prf_slice.def: OK
  build/prf_top/final/prf_top.def: OK
  build/eco1/final/prf_top.def: OK

Its hand-off views were built from ECO 1's database and read back, their Liberty came
within 4.8 ps of the ECO's sign-off, and every own check passed on its views.

The grade's base in this run
----------------------------

The grade's final DEFs of this run equal those of the recording runs of Spare cells 1:

====================================  ================================================================
DEF                                   SHA-256
====================================  ================================================================
prf_slice, 1.0 GHz, with spares       ca0f0529c212bbce0655cacfcefb1f7a243033423faa093f27fd7cb78a0c1e9b
prf_top, 1.0 GHz, with spares         d3417da1d67f9fa3e9fc5d32a8cc63ee3a7d725f2996b7d54d9bf91328d98348
====================================  ================================================================

``make g1-handoff`` built the grade's views into build/1ghz/handoff and read each one
back, and their Liberty came within 4.8 ps of the grade's sign-off at 22 ports. ``make
g1-lef-compare`` found the grade's LEF abstracts equal to release 1.2's::

  compared prf_top: outline, 4553 pins (2 supply), 4590 shapes (39 supply)
  compared prf_slice: outline, 1109 pins (2 supply), 1161 shapes (54 supply)

``make g1-own-checks`` passed every own check on the grade's views, the spare check among
them: 17 clusters in the slice (worst site 19.95 um, 1.91%) and 25 at the top (24.11 and
34.99 um, 2.51%), every spare of the floorplans in place. ``make instance-counts`` in the
run's folder gave 78,004 placed instances, 1,642 of them spare cells, and every other
figure of run record Spare cells 1 came out the same.

CI
--

``.ci/run`` passed on a clean clone of cea8240 with an empty HOME in 433 s.

Release 2.0's grade, without spare cells, still builds from tag v2.0.
