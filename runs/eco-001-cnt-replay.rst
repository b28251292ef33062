ECO 1: CNT_REPLAY counts arbitration replays only
=================================================

Release 1.1 counted in CNT_REPLAY every replayed vector request, those that FORCE_REPLAY or
a running BIST refuse included, so under either the counter counted every request taken.
Release 1.2 counts a request taken in R only when the grant rule does not grant it and it
was not refused in R+1 (interface specification, Counters and errors). The change was made
as a functional ECO on the routed top of release 1.1. The slice, its database, views and
sign-off are those of the release.

The patch
---------

``eco/prf_top_eco1.rtl.patch`` adds one register to ``prf_top_status``, ``refuse_q``, which
holds the refusal of cycle R+1 next to ``replay`` of R+2, and counts ``replay & ~refuse_q``
into ``replay_count_q``. ``replay``, ``mask_replay``, the grant rule, the other counters and
every port and latency are unchanged. The copy's RTL was synthesized by the release's script
(5,282 cells and 1,381 flops, against 5,275 and 1,380). ``make eco1-cone`` compared the
release's final DEF with that netlist on 4,096 random samples at 7,663 register, macro and
port sinks:

.. code-block:: text

   changed sinks: 3
     changed u_status.replay_count_q[0]$_SDFF_PP0_/D
     changed u_status.replay_count_q[1]$_SDFF_PP0_/D
     changed u_status.replay_count_q[2]$_SDFF_PP0_/D
   new registers: 1
     new register u_status.refuse_q$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R)
   cells copied from the new netlist: 15
   nets of the routed design reused: 8
   cells of the old cones that may die: 23

The reused nets are the six ``replay`` outputs, the release's ``refuse`` net (the OR of
FORCE_REPLAY's core copy and BIST busy, which also feeds the arbiter and the mask path) and
the inverted core reset. The ECO's targets were set from these figures before its first run:
at most 16 cells added and 23 removed, none moved or resized.

The ECO stage
-------------

``make eco1-gds THREADS=8`` ran from the release's ``6_final.odb`` (44 s for the whole chain):

.. code-block:: text

   patch: 16 cells added, 12 removed, 34 nets changed
   flop u_status.refuse_q$_SDFF_PP0_: clock from clkbuf_leaf_23__01521_, 0.7 um away; scan enable as u_mask.read_tag_q\[10\]$_DFF_P_
   flop u_status.refuse_q$_SDFF_PP0_: on the chain ahead of u_mask.read_tag_q\[8\]$_DFF_P_, 0.8 um away
   patch: 37 nets to route again
   route round 1: 2 faults left, the 2 nets at them routed again
   route round 2: 2 faults left, 130 nets around them routed again
   hold repair on the routed design: 0 nets to route again      (func, then shift)
   chain 14: 730 flops

The new cells lie in a band about 25 um wide at the top region's north edge, beside
the status and mask registers (``make picture-eco1``, new cells in green, placement only):

.. image:: img/eco1-cells.png
   :width: 480

=======================  ===============================================================
Figure                   ECO 1
=======================  ===============================================================
cells added              16: 9 AND2x2, 3 FAx1, AND3x1, NAND2x1, OR2x2, the scan flop
                         SDFHx1 of ``u_status.refuse_q``
cells removed            12: the old count's 2 AND2x2, AND3x2, 3 FAx1, NAND2x1, OR2x2 and
                         4 BUFx2 repair buffers (``rebuffer6498``, 6499, 6824, 6825)
cells resized, moved     0, 0
hold buffers added       0 (no end under the release's margin of 15 ps)
nets rerouted            858 (sign-off); the DEF comparison (``scripts/eco_wiring.py``)
                         finds 859 nets whose wires differ
layers changed           M1 697 nets, M2 434, M3 335, M4 173, M5 74, M6 32, M7 7; M8 and
                         M9 carry supply only and are unchanged
scan chains              chain 14 from 729 to 730 flops; the others as released
=======================  ===============================================================

The first detailed route of the 37 nets left two M1 spacing faults at old cells beside the
new ones. Taking up every net of the cells within 1 um of the faults, as the release's
hold stage does, cleared them in two rounds but rewired 1,385 nets. Routing the two nets
that the router names at the faults first did not clear them either, and the second round
(130 nets around them) did, with 859 nets rewired in all. Most of them are neighbours
that the router reworked without being asked; none of their cells moved.

Timing
------

Sign-off's slack (``signoff run signoff/prf_top.toml --only slack`` on the release's layout,
the ECO's recording run on its own), in ps:

==========  ===================  ===================  ===================  ===================
Mode        setup SS, release    setup SS, ECO 1      hold FF, release     hold FF, ECO 1
==========  ===================  ===================  ===================  ===================
func        202.2                202.3                15.7                 15.7
capture     90.5                 90.5                 15.7                 15.7
shift       79.0                 79.0                 15.5                 15.5
==========  ===================  ===================  ===================  ===================

At the pins that the ECO changed (``make eco1-paths``), in func:

==================================  ============  ============  ============  ============
Pins                                setup SS,     setup SS,     hold FF,      hold FF,
                                    release       ECO 1         release       ECO 1
==================================  ============  ============  ============  ============
``u_status.replay_count_q*/D``      683.4         558.1         80.4          72.6
``u_status.refuse_q/D``                           794.3                       58.1
``u_status.refuse_q/SI``                          1,015.1                     24.0
``u_mask.read_tag_q[8]/SI``         1,015.3       989.0         24.2          33.4
==================================  ============  ============  ============  ============

The own flat timing on the ECO's views gave the release's figures again: hold at FF
10.5 ps in func and capture and 14.7 ps in shift, setup 195.2, 48.3 and 76.6 ps at SS.

Tests
-----

The bench patch (``eco/prf_top_eco1.tb.patch``) counts CNT_REPLAY in the reference model by
the new rule and adds the run ``replay_count``, whose checks also end the ``axi`` run. On
the release's RTL with the patched bench (``make eco1-tb-base``) the run failed, as it must:

.. code-block:: text

   BENCH ERROR cycle 542: CNT_REPLAY after FORCE_REPLAY was set at H: read 010 (CNT_REPLAY) gave 0000028b resp 00, expected 00000262 (mask ffffffff) resp 00
   BENCH ERROR cycle 598: CNT_REPLAY while FORCE_REPLAY is in force: read 010 (CNT_REPLAY) gave 0000036b resp 00, expected 00000262 (mask ffffffff) resp 00
   BENCH ERROR cycle 630: CNT_REPLAY after FORCE_REPLAY was cleared at H: read 010 (CNT_REPLAY) gave 000003ab resp 00, expected 00000273 (mask ffffffff) resp 00
   BENCH ERROR cycle 2112: CNT_REPLAY after the end of BUSY: read 010 (CNT_REPLAY) gave 000002d6 resp 00, expected 00000055 (mask ffffffff) resp 00
   BENCH FAIL replay_count: 16 errors

The release's bench itself, run on the patched RTL, failed five runs (random 1 and 2,
reset 1 and 2, bist) on CNT_REPLAY reads against its model. On the patched RTL
(``make eco1-tb``) the run passed (592 swept cycles, 904 losers arbitrated, 431 refused,
85 reads of CNT_REPLAY), as did the patched fault bench (13,727 cycles, CNT_REPLAY saturated
from 0xFFFF_FFFD by three lost arbitrations and left unchanged by refused requests near its
top) and the twelve runs of the ECO's design description in Verilator. On scratch copies of
the patched RTL the checks caught a refusal taken a cycle early and a cycle late, a refusal
ignored, a count that wins over a clear, BIST no longer refusing, and (the fault bench
only) a counter without saturation.

Sign-off
--------

``signoff run signoff/prf_top_eco1.toml -j 8 --record`` gave SIGNOFF PASS prf_top_eco1 (31
checks, the lock check included) and wrote the ECO's row of runs/signoff.csv. frozen passed
with its 13 exceptions (the 12 removed cells and the new flop on the clock tree), goals
with 16 cells added, 12 removed, 0 moved and 0 resized, equiv proved the final netlist
equal to the resynthesized one (1,386 registers, 3,250 outputs, 1,624 macro inputs), and
rtl to the patched RTL. Bench, gatesim (24 of 24 on both netlists), coverage (99.6% of
lines, 99.3% of branches) and mutants (27 of 30, and 18 of 20 in control logic, as for the
release) ran on the patched RTL and bench.

``make own-checks-eco1`` passed every own check on the ECO's views, among them the shift
simulation through all 15 chains (10,936 cells, the new flop included, each known after
capture), BIST on the final netlists with each of the 34 stuck bits in its place, the
four-state reset check, hold buffers 3.48% of the top's cell area and the fault bench with
its nine mutants on the patched copy. ``make handoff-eco1`` built the hand-off views from
the ECO's database and read them back; the Liberty lay within 4.8 ps of the ECO's sign-off.

Not checked
-----------

The cone was chosen by random simulation, which can miss a difference that only rare
values show. It rests on sign-off's equiv check of the final netlist against the
resynthesized one, which passed. The bench knows the end of BUSY only from its polls, so
for the requests of those six cycles its model takes either outcome.
