Release 2.3
===========

Release 2.3 is commit 689892f (tag ``v2.3``). It holds release 1.2 (850 MHz) unchanged,
release 2.1's grade base with ECO 2 on its top (release 2.2, for dies already built from
it), and the grade's second top base, ``prf_top_1ghz_base2``, whose clock tree gives the
slices' registers the top's mean clock arrival (run records Clock alignment 1 to 3). We
cloned that commit into an empty folder with an empty ``build/`` and ran, with an empty
HOME::

  make signoff THREADS=8

It took 7,186 s (120 minutes) on 15 cores at a thread count of 8, and
ended with exit status 0. The run built both levels of release 1.1 to GDS, ECO 1 on the
release's routed top, both levels of the grade's base with its spare cells, ECO 2 on the
grade's routed top and the second base, and ran the sign-off command with the release bars
on all seven configurations::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS prf_top_1ghz: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_top_1ghz_eco2: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_top_1ghz_base2: 31 passed; not applicable: lock, antenna, faults

The clone has no locked limits beside it, so the lock check is not applicable there. Each
record check compared the run's figures with runs/signoff.csv and passed.

Releases 1.2, 2.1 and 2.2 in this run
-------------------------------------

``make check-release-defs`` found release 1.2's three final DEFs equal byte for byte to
the checksums of its release record (runs/release-1.2-defs.sha256), and ``make
check-grade-defs`` the grade's base equal to release 2.1's (runs/release-2.1-defs.sha256).
ECO 2's final DEF equals that of its recording run (SHA-256 beginning 0cc79e69). Release
1.2's and ECO 2's hand-off views were built and read back, with Liberty within 4.8 ps of
their sign-off, ECO 2's LEF equals release 1.2's, and every own check passed on the views
of both.

The second base in this run
---------------------------

Its final DEF equals that of the recording run of run record Clock alignment 3 (SHA-256
beginning a4235f4b), and its chain definitions equal ``handoff/base2``. ``make handoff-b2``
built its views into build/base2/handoff and read each one back, with Liberty within 4.4 ps
of its sign-off at 22 ports. ``make b2-lef-compare`` found its LEF abstract equal to
release 1.2's. ``make own-checks-b2`` passed every own check on its views, among them the
clock insertion (slices within 2.2 ps of the top's mean at FF and 7.5 ps at SS) and hold by
class (0.66 ps at most), and ``make b2-reports`` wrote the clock insertion and hold-by-class
reports of release 2.1's grade, which fails the hold check as it must, and the hold check's
bad input.

CI
--

``.ci/run`` passed on a clean clone of 689892f with an empty HOME in 620 s, beside this run.
