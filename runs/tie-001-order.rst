Tie order: equal ages no longer go to the lower slot
====================================================

The interface specification promised that a request issued again with a larger age, or 15,
is granted after a bounded number of replays. The arbiter broke ties between equal ages by
the request index in every cycle, and the reissue rule stops the ages at 15. A scheduler
that issues six requests of six tags into one bank every third cycle, reissues the replayed
ones at 15 and gives a granted slot a new request at age 0 reaches a state that repeats
every six cycles (replay 0b111100, then 0b110011): requests 4 and 5 are replayed in every
round, behind two lower slots at 15. The same holds for any slot above two others that keep
bringing requests at 15 into its bank, in both banks and in every top.

Fix
---

Equal ages now go by a tie order of the six slots. It starts as the index order at the core
reset, and at the end of every cycle R+1 without a refusal the slots granted in it move
behind all the others, keeping their order among themselves. The arbiter holds it as 15
bits, one for each pair of slots, and of each pair the slot granted alone goes behind. The
grant rule is otherwise unchanged: each bank grants its two oldest groups from the
registered requests in R+1, with the same latencies and throughput.

A request at 15 that loses has two slots ahead of it in the tie order, the oldest members of
the two granted groups, and both move behind it. No slot passes a slot that is not granted,
so the count of slots ahead falls by at least two at each such loss, from at most five. A
request therefore loses at most twice at 15, and since the reissue rule raises its age at
every issue below 15, it is granted after at most 17 replays by arbitration. Replays in
cycles with a refusal leave the order as it is and are not counted.

Testbench and model
-------------------

The reference model keeps the tie order and moves it after every cycle R+1 without a
refusal, and counts per slot the replays by arbitration at age 15 since the slot's last
grant; a third fails the run. The run ``directed`` starts with the scheduler's loop above
for 48 rounds and requires every request to be granted within 17 replays, at most 2 at 15.
On the mended RTL it grants requests 0 and 1, then 2 and 3, then 4 and 5, and repeats every
three rounds; no request is replayed more than twice. On a scratch copy with the old arbiter
it fails:

.. code-block:: text

   top-age reissue: request 4 (tag 8) issued in cycle 177 is not granted after 4 replays,
   3 of them at age 15 (at most 17 and 2)
   CHECKS top_age_reissue: 48 rounds, 96 requests granted, at most 48 replays of one request

and every run but ``workload`` fails on the model's replays there. The directed tie cases
now set a known order first (one request granted alone in each slot), and one checks that a
cycle refused by FORCE_REPLAY leaves the order alone. ``random`` ends with 800 cycles of
requests held in their slots until granted. Sign-off's bench, coverage and mutants pass on
the mended sources: lines 99.6% and branches 99.3% at the top, mutants 27 of 30 and 18 of 20
as before, and the two mutants of the tie order's update that the draw holds are caught by
``directed`` and ``protocol``. Sign-off's gate simulation ran every bench run, this case included, on the synthesized and
final netlists of each mended top, and passed at all four. Four further faults planted by
hand in scratch copies (the
refusal not holding the order, the reset order reversed, granted slots moving ahead, the
update a cycle late) fail the bench.

The protocol model (``make model THREADS=4``) holds the tie order of its four slots and
counts replays by arbitration across refusals against the bound at its size, three. It
passes (9,955,382 states in 174 s). Its copy with the fixed index tie fails once the
scheduler is kept to one bank at a time, a slot losing the index tie at age 2 after two BIST
runs (3,789,241 states); with both banks that copy ran past the five minutes without a
verdict. No request was replayed by arbitration more than once in the model, so bounds of
two and one pass too, and only a bound of zero fails.

Layouts
-------

Every top was laid out again by its own flow with ``THREADS=8`` on the mended sources, and
signed off in recording runs on the commit that lands them. The slices were not touched:
their final DEFs equal release 2.4's, and their sign-off runs repeat their figures.

At 850 MHz the top's synthesis grows from 5,269 to 5,331 cells (the tie order's 15 flops and
its compare), and ECO 1's stage on the new routed top finds the same cone as on release
1.1's: three changed count registers and the refusal flop, 15 gates copied, 16 cells added
and 12 removed, none moved or resized, 655 nets routed again. The frozen list of
``signoff/prf_top_eco1.toml`` names this run's 12 removed cells. In the grade, ECO 2's
synthesized netlist grows from 5,370 to 5,421 cells, and both bases take it.

==========================  =============================  =============================
Sign-off, recording runs    Release 2.4 (setup SS, hold    Release 3.0
                            FF, power)
==========================  =============================  =============================
``prf_top``                 +79.0, +15.5 ps, 92.07 mW      +86.4, +15.4 ps, 92.20 mW
``prf_top_eco1``            +79.0, +15.5 ps, 92.07 mW      +86.4, +15.3 ps, 92.20 mW
``prf_top_1ghz_base2``      +115.3, +6.7 ps, 108.38 mW     +107.9, +4.8 ps, 108.35 mW
``prf_top_1ghz_base3``      +106.9, +5.9 ps, 105.80 mW     +78.2, +4.7 ps, 105.95 mW
==========================  =============================  =============================

Both 850 MHz tops and the second base pass with every goal. The second base's worst setup
at SS is an input path (``req_tag[22]``), and the arbiter's compare paths lie above it; its
slices sit 0.3 ps ahead of the top's mean at SS and FF, hold by class agrees within 0.81 ps,
and hold buffers take 2.62% of the top's cell area.

The third base reads 78.2 ps at SS in func and capture against its goal of 105.3 ps:

.. code-block:: text

   Startpoint: u_arbiter.age_q[12]$_DFF_P_      clock 428.7 ps
   Endpoint: g_port[2].u_port.rd_addr_q[19]$_DFF_P_   clock 371.3 ps
   age compare, four MAJx2 (RVT), outrank and port select    833.5 ps of data
   0.0782   slack (MET)

The compare of the age registers now carries the tie bit, and on this layout the tree
clocks the arbiter's registers 57 ps after the read ports' address registers. Its tree came
out about 62 ps longer at SS than release 2.4's (register mean 404.4 against 342.2 ps), so
the top's own power rose to 13.55 mW against the 13.43 mW that its own check allows, while
leakage met its goal (2.98 against 3.31 uW). The flow's own reading of setup at SS was
61.2 ps, above its repair target, so nothing repaired the path. Sign-off also finds one DRC
marker (V0.M1.AUX.3 at 113.84, 306.04 um) in the windows that the deck drew, where the
router dropped two VIA12 36 nm apart on one M1 pin of net ``_01777_``. These stand in
``signoff/pending`` beside the slice's power goals; no repair of this base was tried.

What was not done
-----------------

- A die already built from release 2.1's grade or its ECO 2 (release 2.2) is not mended. A
  change in metal alone would need the tie order's 15 flops and the new compare throughout
  the arbitration cone; the arbiter alone synthesizes to 1,014 cells against 917 (a
  synthesis of the module by itself, not of the top). It was not attempted, and release
  2.1's grade top, ECO 2's metal stages and their sign-off leave ``make signoff`` and CI
  (they run at commit a5f95ce).
- The ID register does not change, so software can't tell a mended top from an earlier one.
- The bound assumes that a replayed request is issued again in its own slot until granted;
  the documents say so.
- The testbench never reaches the bound of 17 (at most 4 replays of one request were
  seen); the bound of 2 at age 15 is reached exactly in ``directed``. The model's bound of
  three cannot fail one lower at its size.
- ECO 1's hand-off Liberty reads ``scan_out[3]`` 6.9 ps (setup) and 6.1 ps (hold) and
  ``mask_opnd_data1[7]`` 5.1 ps from sign-off at SS, against the 5 ps limit (release 2.4's
  views of the same top read within 4.8 ps); the cause was not traced, and ``make
  handoff-eco1`` fails on it. The second base's views read
  within 4.2 ps. Where sign-off lists a port's hold path that is not its worst, a listed
  neighbour stands in (``axi_awaddr[2]`` on ECO 1's top, ``axi_awaddr[4]`` at SS on the
  second base).
- The third base's setup at SS, its tree's length and its DRC marker were not repaired.
