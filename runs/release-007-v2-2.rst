Release 2.2
===========

Release 2.2 is commit 6d2b6ac (tag ``v2.2``). It holds release 1.2 (850 MHz) unchanged and
the 1.0 GHz grade's base of release 2.1 with ECO 2 on its top, BIST_STATUS.REFUSED and the
ID revision 0x02 (run record ECO 2). We cloned that commit into an empty folder with an
empty ``build/`` and ran, with an empty HOME::

  make signoff THREADS=8

It took 6,040 s (101 minutes) on 15 cores at a thread count of 8, and ended with
exit status 0. The run built both levels of release 1.1 to GDS, ECO 1 on the release's
routed top, both levels of the grade's base with its spare cells and ECO 2 on the grade's
routed top, and ran the sign-off command with the release bars on all six configurations::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS prf_top_1ghz: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_top_1ghz_eco2: 31 passed; not applicable: lock, antenna, faults

The clone has no locked limits beside it, so the lock check is not applicable there. Each
record check compared the run's figures with runs/signoff.csv and passed.

Release 1.2 and release 2.1 in this run
---------------------------------------

``make check-release-defs`` found release 1.2's three final DEFs equal byte for byte to
the checksums of its release record (runs/release-1.2-defs.sha256), and ``make
check-grade-defs`` the grade's base equal to release 2.1's (runs/release-2.1-defs.sha256)::

  build/prf_slice/final/prf_slice.def: OK
  build/prf_top/final/prf_top.def: OK
  build/eco1/final/prf_top.def: OK
  build/1ghz/prf_slice/final/prf_slice.def: OK
  build/1ghz/prf_top/final/prf_top.def: OK

Release 1.2's hand-off views were built from ECO 1's database and read back, their Liberty
came within 4.8 ps of the ECO's sign-off, and every own check passed on its views.

ECO 2 in this run
-----------------

ECO 2's final DEF equals that of its recording run (SHA-256
0cc79e69f53ff2ece9b07b566beb2da41ae85d69b7b6355c261714aea0727b81). ``make handoff-eco2``
built the grade's views from the ECO's database into build/eco2/handoff and read each one
back, with chain definitions equal to release 2.1's (``handoff/1ghz``) and Liberty within
4.8 ps of the ECO's sign-off at 22 ports. ``make eco2-lef-compare`` found the ECO's LEF
abstract equal to release 1.2's::

  compared prf_top: outline, 4553 pins (2 supply), 4590 shapes (39 supply)

``make own-checks-eco2`` passed every own check on the ECO's views, the spare check with
its 24 used spares among them.

CI
--

``.ci/run`` passed on a clean clone of 6d2b6ac with an empty HOME in 547 s.
