Release 2.4
===========

Release 2.4 is commit a5f95ce (tag ``v2.4``). It holds release 1.2 (850 MHz) unchanged,
release 2.1's grade base with ECO 2 on its top (release 2.2), release 2.3's second top
base, and the grade's second slice base (``prf_slice_1ghz_base2``) under the third top base
(``prf_top_1ghz_base3``), which draw less at the workload (run records Power 1 to 5). The
new bases are released from their best routed databases with three goals open, as
``signoff/pending`` lists them: the slice's power and leakage, and the block's power,
which follows the slices. They are not signed off, so their hand-off views are built and
read back but not handed off, and a die that needs signed-off views takes release 2.3's
base.

We cloned that commit into an empty folder with an empty ``build/`` and ran, with an empty
HOME::

  make signoff THREADS=8

It took 7,763 s (129 minutes) on 15 cores at a thread count of 8, and ended with exit
status 2, from the two new bases' sign-off under the release bars and the hand-off
comparison that follows from it. The run built both levels of release 1.1 to GDS, ECO 1 on
the release's routed top, both levels of the grade's base with its spare cells, ECO 2 on
the grade's routed top, the second top base, the second slice base and the third top
base, and ran the sign-off command with the release bars on all nine configurations::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS prf_top_1ghz: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_top_1ghz_eco2: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_top_1ghz_base2: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF FAIL prf_slice_1ghz_base2 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults
  SIGNOFF FAIL prf_top_1ghz_base3 (not signed off): 29 passed; failed: levels, goals; not applicable: lock, antenna, faults

The release bars fail an item that the pending list holds open. The new bases failed on
nothing else:

.. code-block:: text

   prf_slice_1ghz_base2
   FAIL  goals        10 of 12 items passed
           fail power_mw: 23.102 (at most 23)
           fail leakage_power_mw: 0.0022911 (at most 0.0021669)
   prf_top_1ghz_base3
   FAIL  levels       fail prf_slice: build/signoff/prf_slice_1ghz_base2/report.json says FAIL
   FAIL  goals        15 of 16 items passed
           fail power_mw: 105.8 (at most 105.4)

The clone has no locked limits beside it, so the lock check is not applicable there. Each
record check compared the run's figures with runs/signoff.csv and passed, the new bases'
included.

Releases 1.2 to 2.3 in this run
-------------------------------

``make check-release-defs`` found release 1.2's three final DEFs equal byte for byte to
the checksums of its release record (runs/release-1.2-defs.sha256), and ``make
check-grade-defs`` the grade's base equal to release 2.1's (runs/release-2.1-defs.sha256).
ECO 2's final DEF equals that of its recording run (SHA-256 beginning 0cc79e69), and so
does the second top base's (a4235f4b). The hand-off views of release 1.2, ECO 2 and the
second top base were built and read back, with Liberty within 4.8, 4.8 and 4.4 ps of their
sign-off, their chain definitions equal those committed, ECO 2's and the second base's LEFs
equal release 1.2's, and every own check passed on the views of all three. ``make
b2-reports`` wrote release 2.1's grade's hold-by-class report, which fails on its core
clock classes as it must.

The new bases in this run
-------------------------

The second slice base's final DEF equals that of its recording run (SHA-256 beginning
f402f8a4), and the third top base's that of run record Power 5 (9dc4e0ec). Their chain
definitions equal ``handoff/base3``. ``make handoff-b3`` built the top's views into
build/base3/handoff and read each one back, with Liberty within 4.2 ps of sign-off at the
compared ports, and then failed, as it must, on sign-off's verdict. ``make b3-lef-compare``
found both LEF abstracts equal to release 1.2's. ``make own-checks-b3`` passed every own
check on both bases' views, among them flat timing (setup at SS at least 43.2 ps, hold at
FF 5.8 ps), the slice's clock groups, the clock insertion, hold by class, the top's own
power and the fault bench on the new sources. ``make s2-proof`` proved the held stages
(induction step and a bounded reach of 4 cycles), and ``make s2-proof-case`` saw the proof
fail on the copy with operand 0's select conversion wrong.

CI
--

``.ci/run`` passed on a clean clone of a5f95ce with an empty HOME in 439 s, beside this
run's start.
