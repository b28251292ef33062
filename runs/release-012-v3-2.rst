Release 3.2
===========

Release 3.2 gives each bank its own tie order, moved only by grants at age 15, in every
current top (run record Tie orders per bank). Every top was laid out again; the slices were
not touched.

We cloned commit 4c73dee into an empty folder with an empty ``build/`` and ran, with an
empty HOME::

  make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_BARS=

This is a recording run: it writes each configuration's figures to the clone's
runs/signoff.csv, which release 3.2 commits, and so it runs without the release bars (the
sign-off command refuses both at once). It took 9,247 (154 minutes) s on 15 cores at a thread count
of 8, with CI and a model run beside it for their first minutes, and ended with exit status
2, from ECO 1's hand-off comparison, the second base's own checks and, last, the release record's checksum of the second base, which had been laid out again meanwhile (below). The verdicts:

.. code-block:: text

   SIGNOFF PASS prf_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS prf_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   SIGNOFF PASS prf_top_eco1: 30 passed; not applicable: lock, antenna, faults, record
   SIGNOFF PASS prf_slice_1ghz: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS prf_top_1ghz_base2: 30 passed; not applicable: lock, antenna, faults, record
   SIGNOFF OPEN prf_slice_1ghz_base2 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record
   SIGNOFF OPEN prf_top_1ghz_base3 (not signed off): 28 passed; open: levels, goals; not applicable: lock, antenna, faults, record

Under the release bars an open item fails and nothing else changes. After the run, in the
same clone, ECO 1's top and the second base (laid out again, below) were signed off with the
release bars, with the clone's runs/signoff.csv as this release commits it:

.. code-block:: text

   SIGNOFF PASS prf_top_eco1: 31 passed; not applicable: lock, antenna, faults
   SIGNOFF PASS prf_top_1ghz_base2: 31 passed; not applicable: lock, antenna, faults

The 850 MHz top without ECO 1, the three slices and the third base were not run with the
release bars; the second slice base and the third base would fail under them on their
pending items.

The second base
---------------

The run's own checks of the second base failed: ``make b2-clock-insertion`` read slice 0's
registers 4.7 ps later than the top's at FF (limit 4 ps), and flat timing read the capture
mode's setup at SS a hair under its floor of 21.896 ps. The tree models now take each slice
6 ps slower again (commit 6221d96; a trial 12 ps slower left a DRC marker, run record Tie
orders per bank), and the hand-off comparison takes the release's list of ports (commit
da91c7e). In the same clone, after the run, those commits were pulled and the base was laid
out again, signed off with ``--record``, and its views, LEF comparison and own checks made
again:

.. code-block:: text

   SIGNOFF PASS prf_top_1ghz_base2: 30 passed; not applicable: lock, antenna, faults, record

Setup at SS reads 102.8 ps in func and capture (goal 62.3) and 125.5 ps in shift (goal
111.0), hold at FF 7.2 ps, power 108.35 mW (goal 108.8) and leakage 3.40 uW. ``make
own-checks-b2`` passed every check (flat setup at SS 90.3, 21.9 and 122.0 ps, flat hold at
FF 6.6 and 7.5 ps, slices within 1.4 ps of the top at FF), ``make hold-classes-case``
failed on slice 0's classes alone, as it must, ``make b2-lef-compare`` found its LEF equal
to ECO 1's, and ``make handoff-b2`` read its views within 2.1 ps of sign-off and passed (with commit da91c7e, which lays the base out again byte for byte).

Views, own checks and DEFs
--------------------------

``make handoff-eco1`` failed in the run: on the new top sign-off lists ``axi_wdata[1]``'s
hold at SS only into ``force_replay_q``, 16.4 ps above the port's worst, and
``axi_awaddr[2]``, which stood in for ``axi_awaddr[3]``, no longer at SS and TT. Its list
now takes ``axi_awaddr[3]`` itself and ``axi_wdata[1]``'s hold at TT and FF (commit
5af639f), and, made again in the clone, it reads the views within 1.6 ps of sign-off and
passes. ``make own-checks-eco1`` passed every check (doc/checks.rst, Results). ``make
handoff-b3`` read the third base's views within 2.0 ps and failed, as it must, on sign-off's
OPEN verdict; ``make b3-lef-compare`` found both LEFs equal; ``make own-checks-b3`` passed
every check, flat hold at FF 6.8 ps and the top's own power 13.375 mW against 13.431 mW
among them. ``make s2-proof`` proved the held stages, and ``make s2-proof-case`` saw the
proof fail on its bad copy. ``make check-release-defs`` found six final DEFs equal to
runs/release-3.2-defs.sha256 and the second base's different, since it had been laid out
again meanwhile; run again after that, it found all seven equal.

Each record check was skipped, since a recording run writes the figures; the seven
configurations' figures in runs/signoff.csv equal their reports.

CI (``.ci/run``) passed on a clean clone of 4c73dee with an empty HOME in 746 s, beside
this run, and on a clean clone of bbd18a0 (release 3.2 and its README) in 765 s.
