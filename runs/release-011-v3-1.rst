Release 3.1
===========

Release 3.1 is commit 2fa3dba (tag ``v3.1``). It repairs the grade's third top base and
makes the hand-off parasitics with OpenROAD's extractor (run records Third base repair and
Hand-off extraction). Every other layout is release 3.0's. The third base stays open on
what ``signoff/pending`` lists, so its hand-off views are built and read back but not
handed off.

We cloned that commit into an empty folder with an empty ``build/`` and ran, with an empty
HOME::

  make signoff THREADS=8

It took 6,750 s (113 minutes) on 15 cores at a thread count of 8, with CI running beside it
for its first 8 minutes, and ended with exit status 2, from the second slice base's and
the third base's sign-off under the release bars, the third base's hand-off comparison and
the third base's own check of flat timing. The sign-off command ran with the release bars
on seven configurations::

  SIGNOFF PASS prf_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS prf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF PASS prf_slice_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS prf_top_1ghz_base2: 31 passed; not applicable: lock, antenna, faults
  SIGNOFF FAIL prf_slice_1ghz_base2 (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, levels, faults
  SIGNOFF FAIL prf_top_1ghz_base3 (not signed off): 29 passed; failed: levels, goals; not applicable: lock, antenna, faults

The release bars fail an item that the pending list holds open. The second slice base and
the third base failed on nothing else:

.. code-block:: text

   prf_slice_1ghz_base2
   FAIL  goals        10 of 12 items passed
   prf_top_1ghz_base3
   FAIL  levels       fail prf_slice: build/signoff/prf_slice_1ghz_base2/report.json says FAIL
   FAIL  goals        15 of 16 items passed
           fail power_mw: 105.78 (at most 105.4)

Against release 3.0, the third base's setup goals at SS and its DRC check now pass. Each
record check compared the run's figures with runs/signoff.csv and passed.

Views, own checks and DEFs
--------------------------

``make check-release-defs`` found all seven final DEFs equal to the checksums of
runs/release-3.1-defs.sha256; six of them are release 3.0's. ``make handoff-eco1`` read
the 850 MHz views back with Liberty within 1.8 ps of sign-off (release 3.0: 6.9 ps, a
failure), and ``make own-checks-eco1`` passed every own check. ``make handoff-b2`` read the
second base's views back within 0.8 ps, ``make b2-lef-compare`` found its LEF equal to ECO
1's, ``make own-checks-b2`` passed every check, and ``make hold-classes-case`` failed on
slice 0's classes alone, as it must. ``make handoff-b3`` read the third base's views back
within 0.9 ps and failed, as it must, on sign-off's verdict; ``make b3-lef-compare`` found
both LEFs equal; ``make own-checks-b3`` passed every check but flat timing, whose hold at
FF reads 4.7 ps in func and capture against its 5 ps floor (run record Third base repair),
and its check of the top's own power passed (13.373 against 13.431 mW). ``make s2-proof``
proved the held stages, and ``make s2-proof-case`` saw the proof fail on its bad copy.

CI (``.ci/run``) passed on a clean clone of 2fa3dba with an empty HOME in 495 s, beside
this run.
