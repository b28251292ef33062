Release 3.0
===========

Release 3.0 is commit d88029d (tag ``v3.0``). Every top that release 2.4 carried is laid out
again with the arbiter's tie order (run record Tie order): release 1.2's function at 850 MHz,
with ECO 1 applied to the new top by the same stage, and the 1.0 GHz grade's second top
base on release 2.1's slice and third top base on the second slice base. The slices are
unchanged. The third base stays open on what ``signoff/pending`` lists, so its hand-off
views are built and read back but not handed off, and a new die takes the second base.

We cloned that commit into an empty folder with an empty ``build/`` and ran, with an empty
HOME::

  make signoff THREADS=8

It took 7,122 s (119 minutes) on 15 cores at a thread count of 8, and ended with exit
status 2, from the third base's and its slice's sign-off under the release bars, the hand-off
comparisons of ECO 1's and the third base's views, and the third base's own check of the
top's power. The run built the 850 MHz slice and top to GDS, ECO 1 on the routed top,
the grade's slice and first top (the second base's tree reads the slice), the second top
base, the second slice base and the third top base, and ran the sign-off command with the
release bars on seven configurations::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS prf_top_1ghz_base2: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF FAIL prf_slice_1ghz_base2 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults
  SIGNOFF FAIL prf_top_1ghz_base3 (not signed off): 28 passed; failed: drc, levels, goals; not applicable: lock, antenna, faults

The release bars fail an item that the pending list holds open. The second slice base and
the third base failed on nothing else:

.. code-block:: text

   prf_slice_1ghz_base2
   FAIL  goals        10 of 12 items passed
   prf_top_1ghz_base3
   FAIL  drc          fail rule/V0.M1.AUX.3: 1 ... at (113.84, 306.04) in prf_top
   FAIL  levels       fail prf_slice: build/signoff/prf_slice_1ghz_base2/report.json says FAIL
   FAIL  goals        13 of 16 items passed
           fail power_mw: 105.95 (at most 105.4)
           fail setup_slack_func_SS_ns: 0.078213 (at least 0.1053)
           fail setup_slack_capture_SS_ns: 0.078213 (at least 0.1053)

The clone has no locked limits beside it, so the lock check is not applicable there. Each
record check compared the run's figures with runs/signoff.csv and passed.

Views, own checks and DEFs
--------------------------

``make check-release-defs`` found all seven final DEFs equal to the checksums of
runs/release-3.0-defs.sha256, which the recording runs wrote; those of the three slices are
also release 2.4's. ``make handoff-eco1`` built the 850 MHz views from the ECO's database
and read each one back, and then failed on the Liberty comparison at SS: ``scan_out[3]``
6.9 ps (setup) and 6.1 ps (hold), ``mask_opnd_data1[7]`` 5.1 ps (setup), against 5 ps (run
record Tie order). ``make own-checks-eco1`` passed every own check. ``make handoff-b2`` read
the second base's views back with Liberty within 4.2 ps of sign-off, ``make b2-lef-compare``
found its LEF equal to ECO 1's, and ``make own-checks-b2`` passed every check;
``make hold-classes-case`` failed on slice 0's classes alone, as it must. ``make
handoff-b3`` read the third base's views back within 4.1 ps and failed, as it must, on
sign-off's verdict; ``make b3-lef-compare`` found both LEFs equal, and ``make
own-checks-b3`` passed every check but the top's own power (13.547 against 13.431 mW).
``make s2-proof`` proved the held stages, and ``make s2-proof-case`` saw the proof fail on
its bad copy.

CI (``.ci/run``) passed on a clean clone of d88029d with an empty HOME in 558 s.
