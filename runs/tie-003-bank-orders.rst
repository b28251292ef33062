Tie orders per bank
===================

Release 3.0's tie order bounded the replays of a request only while its slot carried
nothing else. A scheduler that issues in every cycle learns of a replay in R+2, so by the
time it issues a replayed request again it has sent other requests into the same slot in
R+1 and R+2. Every slot granted in a cycle without a refusal went behind the others, so a
grant in that slot, even of a request alone in the other bank, sent the slot back again.

The interface specification's first sequence shows it on release 3.1's 850 MHz top (ECO 1's
function), and the grade's third base gives the same: five requests of bank 0 in slots 0, 1,
2, 3 and 5 in cycle 3k, a new request of bank 1 alone in slot 5 in 3k+1, nothing in 3k+2,
and every replayed request issued again in its slot at 15. The grant of slot 5's bank-1
request in every cycle 3k+1 put slot 5 behind all the others, so two of slots 0 to 3 at 15
came before it in every round:

======  ====================  =========================  ==================
Round   Tie order at 3k       Ages of requests 0 to 5    ``replay`` in 3k+2
======  ====================  =========================  ==================
0       0 1 2 3 4 5           0, 0, 0, 0, -, 0           0x2C
1       2 3 4 0 1 5           0, 0, 15, 15, -, 15        0x23
2       4 0 1 2 3 5           15, 15, 0, 0, -, 15        0x2C
======  ====================  =========================  ==================

Request 5 (tag 10) was replayed in each of 48 rounds and never granted. The same rounds in
bank 1, with slot 0 given a bank-0 request between, never granted slot 0's request, and with
every slot used in both banks in alternate cycles the request of slot 2 in bank 1 was
replayed five times, four of them at 15.

Fix
---

Each bank keeps its own tie order of the six slots, and only a grant at age 15 moves a slot:
at the end of every cycle R+1 without a refusal, the slots granted a request of a bank at 15
go behind the others in that bank's order. A request at 15 that loses has two slots ahead
of it in its bank's order, both granted at 15, and both go behind it. Its own slot moves in
that order only by a grant at 15 in the bank. So if no other request of its bank is issued
at 15 in its slot from its first issue at 15 to its grant, it loses at most twice at 15, and
the bound of 17 replays by arbitration, at most 2 at 15, holds. The slot may carry new
requests, requests of the other bank and replayed requests of its bank below 15 meanwhile,
which is what a scheduler that issues in every cycle sends there. No order of the slots can
bound a request whose slot keeps carrying other requests at 15 of its bank that win, so the
bound needs this condition, and the interface specification states it.

The arbiter holds the two orders as 30 bits, and the bank bit of the higher slot of each
pair picks the bit that the compare reads. Only a request at 15 can move an order, so the
30 flops sit behind a clock gate of their own (``u_arbiter.u_tie_gate``, test enable
``scan_en``) that opens in reset and in the cycles R+1 that hold a valid request at 15.
Grant and replay are still decided in R+1 from the registered requests, with the same
latencies and throughput.

Testbench
---------

The reference model keeps both orders and moves them as above. The pins do not tell one
request from another, so its bound check counts the replays by arbitration at age 15 per
slot and bank since that slot's last grant at 15 in the bank, and a third fails the run.
Grants below 15 or in the other bank reset nothing, and requests below 15 or in the other
bank add nothing. Under the bound's condition the count is that of the one request waiting
in the slot.

The run ``directed`` keeps release 3.0's loop and then plays, each after a core reset, the
specification's first sequence, a variant of it in which slot 5 carries a new request of
bank 0 (tag 12) in place of bank 1's, the second sequence, and the third sequence with the
replayed requests issued again at 15, one age step older, or either by a fixed draw (seed
256). Each loop reads ``replay`` in R+2, issues a replayed request again in its own slot in
the next round, runs 48 rounds, and then keeps issuing the waiting requests for up to 20
rounds. It fails a request replayed more than 17 times or more than twice at 15, or still
waiting at the end. On the mended RTL:

.. code-block:: text

   CHECKS tie_sequence_1 (bank 0, slot 5 shared with tag 1): 48 rounds, 147 requests granted, at most 3 replays of one request, 2 at age 15
   CHECKS tie_sequence_1 (bank 0, slot 5 shared with tag 12): 48 rounds, 147 requests granted, at most 3 replays of one request, 2 at age 15
   CHECKS tie_sequence_2 (bank 1, slot 0 shared): 48 rounds, 147 requests granted, at most 3 replays of one request, 2 at age 15
   CHECKS tie_sequence_3 (both banks, again at 15): 48 rounds, 200 requests granted, at most 3 replays of one request, 2 at age 15
   CHECKS tie_sequence_3 (both banks, again one age older): 48 rounds, 200 requests granted, at most 2 replays of one request, 0 at age 15
   CHECKS tie_sequence_3 (both banks, again at 15 or one age older, drawn): 48 rounds, 200 requests granted, at most 6 replays of one request, 2 at age 15

The same bench on release 3.1's arbiter fails 11 of its 12 runs (``workload`` passes), and
``directed`` stops at the model's first count. With the bench's error limit raised in a
scratch copy, the loops report:

.. code-block:: text

   tie_sequence_1 (bank 0, slot 5 shared with tag 1): request in slot 5 (tag 10) issued in cycle 491 is not granted after 4 replays, 3 of them at age 15 (at most 17 and 2)
   CHECKS tie_sequence_1 (bank 0, slot 5 shared with tag 1): 48 rounds, 147 requests granted, at most 49 replays of one request, 48 at age 15
   CHECKS tie_sequence_2 (bank 1, slot 0 shared): 48 rounds, 147 requests granted, at most 48 replays of one request, 47 at age 15
   CHECKS tie_sequence_3 (..., drawn): 48 rounds, 200 requests granted, at most 7 replays of one request, 4 at age 15

Issued always at 15, or always one step older, the third sequence does not break the old
rule; only the mixed choice does, so the bench draws it with a fixed seed.

The tie cases of ``directed`` and ``tests/cases/protocol_cases.txt`` set a bank's order with
grants at 15 in that bank and now check that grants below 15, grants in the other bank and a
refused cycle leave an order alone (``model_second_tie_below_top``,
``model_tie_other_bank_grant``). Four faults planted in scratch copies of the arbiter fail
the bench: every grant moving its bank's order (eight runs fail), one order for both banks
(eight), a refusal moving the orders (four) and a clock gate that never opens (eight). The
clock gate hid the first of these from every tie case that had no request at 15 in the same
cycle, so two cases put one there. ECO 1's and ECO 2's bench patches carry the same changes
as before on the new bench (``make eco1-tb``, ``make eco2-tb`` pass).

Protocol model
--------------

The protocol model gave each slot to one operation, so it could not show a slot that
carries another request between a replayed request's issues. Other scheduler traffic may
now put one request a cycle, of any tag and age, into such a slot, except a request of its
bank at the top age while the replayed one waits there at the top age. The model holds both
orders and counts the replays by arbitration of each operation's own requests.
``make model-protocol THREADS=4`` passes (1,395,532 states, 121 s). Copies, each run to a
verdict:

=========================================  ========  ==========  ======
Copy                                       Verdict   States      Time
=========================================  ========  ==========  ======
one order, every grant moves it            fail      146,102     11 s
the same without other traffic             pass      72,061      1 s
per-bank orders, condition dropped         fail      1,027,582   98 s
fixed index tie                            fail      184,772     15 s
bound one lower                            fail      106,462     5 s
=========================================  ========  ==========  ======

In the first copy a request of slot 1 loses at age 0 and then at the top, and a bank-1
request put into slot 1 and granted sends that slot behind both others again, so it loses
at the top a second time after a BIST window. To finish within five minutes the model has
three slots and ages 0 and 1 (release 3.0's had four and 0 to 2): with four slots and two
ages it had not ended after 900 s at 16.4 million states. With three slots one loss at the
top takes the slots ahead from two to none, so the design's five to three to one is not
exercised.

Layouts
-------

Every top was laid out again by its own flow with ``THREADS=8``. The slices were not
touched, and their final DEFs equal release 3.1's. The 850 MHz top's synthesis has 5,534
cells (release 3.0's 5,331): the 30 flops, their update and the compare's selects, and one
clock gate. An earlier form of the selects, with each pair's bit picked by either slot's
bank, synthesized to 5,613 cells, and a copy of the bank bits for the selects was dropped
before layout for its six flops clocked every cycle. ECO 1's stage on the new top finds the
same cone as before (three changed count registers and the refusal flop, 15 gates copied,
16 cells added and 12 removed, none moved or resized); at most 21 cells of the old cones can
die, against 23, and the frozen list of ``signoff/prf_top_eco1.toml`` names this run's
removed cells. In the grade, ECO 2's synthesized netlist grows from 5,421 to 5,718 cells,
and both bases take it.

Without the clock gate the 30 tie flops took 0.037 mW at the workload (1.2 uW each, their
clock pins), and the arbiter 0.391 mW; with it the arbiter takes 0.353 mW.

The third base
--------------

On release 3.1's settings the third base read, at sign-off's slack and power: setup at SS
102.2 ps in func and capture (goal 105.3) from ``wb_valid[1]``, and 90.1 ps in shift (goal
108.7) from ``wb_data0[306]`` into slice 2, and 13.434 mW of the top's own power, over the
own check's 13.431 mW. The shift path carries a BUFx2 hold buffer that the functional stage's
routed hold repair put on the result input (63.5 ps at SS), where the functional hold with it
reads 50.2 ps at FF: the smallest buffer took about 45 ps of hold where a few ps were
missing. The input paths read within about 1 ps of sign-off in the flow, and the routed
power recovery, which keeps 100 ps in the flow, left them near 102 ps.

Each trial is a full layout of the base in a folder of its own, judged by ``signoff run
--only slack,power`` on a copy of the configuration that names the trial's files (figures of
the top alone), and flat timing where noted:

============================================  ========  ========  =======  ========  =======  ========
Trial                                         Setup     Setup     Hold     Top       Leakage  Flat
                                              SS func   SS shift  FF (ps)  power     (uW)     hold FF
                                              (ps)      (ps)               (mW)               (ps)
============================================  ========  ========  =======  ========  =======  ========
release 3.1's settings, first netlist         102.2     90.1      5.9      13.434    3.01     6.6
shift sizing of the result inputs             102.1     111.7     5.9      13.445    3.01
repair margins 110 ps, power recovery 108     103.7     133.3     5.0      13.444    2.98
final netlist, margins 112 and 110, sizing    103.4     140.6     6.8      13.651    3.11     6.3
margins 100, routed setup repair to 110 ps    109.1     120.4     7.0      13.371    2.97     6.8
routed setup repair to 114 ps (kept)          114.5     120.3     7.1      13.375    2.97     6.8
============================================  ========  ========  =======  ========  =======  ========

The first three rows are on the netlist before the clock gate and the last three on the
final one. Larger repair margins moved the worst path among the arbiter's, the input and the
AXI enable's paths, but cost power: at 112 ps the repairs' new buffers took 0.30 mW more than
release 3.1's. A last setup repair on the extracted wires after the power recovery, within
each cell's Vt, changes few cells and took every path that sizes and buffers can mend to the
flow's target. The shift sizing of the result inputs found nothing to do on the kept layout,
whose shift setup at SS is 120.3 ps, but it is kept for the case above.

The second base
---------------

The second base was laid out again on its release 2.3 settings. Its sign-off passed, but its
own checks failed: clock insertion read slice 0's registers 4.7 ps later than the top's mean
at FF, over the 4 ps limit, and flat timing read the capture mode's setup at SS a hair under
its floor of 21.896 ps (slice 3's BIST compare, 21.9 ps). After the tree slice 0 had come
out 6.7 ps late at FF, and the trims can only delay a slice. The copies of the slice's
models that the tree stage reads took each slice one buffer level (12 ps at FF, 20 ps at SS)
slower than its register mean.

With two levels (24 and 32 ps) every slice left the tree early (slice 0 at -15.2 ps at FF),
the trims on the extracted wires brought all four within 0.5 ps of the top's mean at FF and
4.5 ps at SS, sign-off's slack read 92.3 ps at SS in func and capture (goal 62.3) and 132.4
ps in shift (goal 111.0), and flat timing and hold by class passed. But that layout's routing
left one DRC marker at sign-off (V0.M1.AUX.3 at 80.76, 316.31 um). One and a half levels (18
and 26 ps) brought slice 0 out of the tree 0.8 ps late at FF and the others 5 to 13 ps early,
and the trims took all four within 1.4 ps of the top's mean at FF and 7.5 ps at SS (limits 4
and 10). That layout is kept (Results).

Results
-------

The recording sign-offs ran in a clean clone of commit 4c73dee (run record Release 3.2), the
second base's after its bias change in the same clone:

==========================  =============================  =============================
Sign-off, recording runs    Release 3.1 (setup SS, hold    Release 3.2
                            FF, power)
==========================  =============================  =============================
``prf_top``                 +86.4, +15.4 ps, 92.20 mW      +55.2, +16.1 ps, 92.05 mW
``prf_top_eco1``            +86.4, +15.3 ps, 92.20 mW      +55.2, +16.0 ps, 92.06 mW
``prf_top_1ghz_base2``      +107.9, +4.8 ps, 108.35 mW     +102.8, +7.2 ps, 108.35 mW
``prf_top_1ghz_base3``      +111.3, +3.6 ps, 105.78 mW     +114.5, +7.1 ps, 105.78 mW
==========================  =============================  =============================

Both 850 MHz tops and the second base pass; the third base is OPEN on the block's power goal
(105.78 mW against 105.4, from the slices) and the levels check that follows the slice's open
goals. Sign-off's gate simulation ran all twelve bench runs, ``directed`` with the new
loops among them, on the synthesized and final netlists of each top and passed. The 850 MHz
top's worst setup at SS is now in shift, from ``scan_en`` into slice 0
(55.2 ps; func 200.9 ps, capture 131.0 ps). Mutants at the top stay 27 of 30 and 18 of 20 in
sign-off's draw. The third base's own checks all pass, flat hold at FF 6.8 ps among them, and
its tree's register mean at SS is 343.8 ps (release 3.1: 404.4 ps, release 2.4: 342.2 ps).

What was not done
-----------------

- The bound rests on the scheduler keeping its condition. A scheduler that puts another
  request of the same bank at 15 into a slot where one waits at 15 loses the bound, and the
  reference model's count per slot and bank cannot tell that case from a real loss.
- The testbench never approaches 17 replays (at most 6 were seen), and only the directed
  and protocol tie cases put a replayed same-bank request below 15 into a waiting slot.
- The protocol model has three slots and one age below the top, so a loss at the top takes
  the slots ahead from two to none; the design's five to three to one is not exercised.
- Dies of earlier releases are not mended, and the ID register does not change.
- The third base's recovery of hold buffers on the functional short ends still counts a
  buffer's own delay; flat timing passes on this layout (6.8 ps), not by a change to it.
- The shift sizing of the result inputs resized nothing on the kept layout, so it was seen
  to act only on the first trial's layout.
- Only ECO 1's top and the second base were signed off with the release bars (both pass);
  the recording runs cannot carry them, and the other configurations were not run again.
