ECO 2: BIST_STATUS.REFUSED and the ID revision on the grade's spare cells
=========================================================================

The BIST software could not tell whether the scheduler kept sending requests while a
march ran. ECO 2 adds BIST_STATUS bit 3, REFUSED, set by every request and mask request
that BIST refuses and cleared with DONE, and makes the ID's low byte a revision (0x02)
(interface specification, BIST and Register map). It is made in metal only on release
2.1's routed 1.0 GHz grade top, on its spare cells. Every figure below comes from ``make
eco2-gds THREADS=8`` and the runs named, in one build, on the sources of the commit that
adds this record.

Sources and cone
----------------

``eco/prf_top_1ghz_eco2.rtl.patch`` adds ``refused_q`` to ``prf_top_bist``, the active
outputs of the arbiter and the mask engine that set it, bit 3 of BIST_STATUS and the new
ID. The copy's top synthesized by the grade's script to 5,376 cells and 1,382 flops
(release 2.1's grade: 5,372 and 1,381). ``make eco2-cone`` proved every sink in 22 s:

.. code-block:: text

   checked 6257: equal 6254, changed 3, undecided 0
   changed u_axi.rdata_q[0]$_DFFE_PP_/D
   changed u_axi.rdata_q[1]$_DFFE_PP_/D
   changed u_axi.rdata_q[3]$_DFFE_PP_/D
   new register u_bist.refused_q$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_R)
   SAT calls 1415, undecided 0, budget 200000 conflicts per call

The new netlist's cone, cut at nets proven equal to the base's and mapped onto the spare
types, took 36 cells and a flop with a cover that counts every cell alike, and 46 with the
cover that counts the four-input cells as 2.5. Synthesis rebuilt the read multiplexer
around the new bits, so most of those cells redo decode logic that the base already has.
Placed on the spares, the first version's taps reached 174 um, and the REFUSED path missed
setup by 457 ps to 1.0 ns on estimated wires (``make eco2-preroute``). A first spare
assignment also read the RECT offsets of routed wires as points near the die's origin and
chose a channel cluster 300 um away for the REFUSED logic; the reader was corrected.

The patch is therefore written over the base's nets (``eco/prf_top_1ghz_eco2.patch``): each
read bit is its old next value with one term for a taken read of ID or BIST_STATUS, and
``refused_q``'s next value is the core reset, the clear of DONE, BUSY and the OR of the eight
request valids. The cone step maps these functions and proves the patched base equal to the
new netlist at all four sinks; a function with the wrong select fails it (``make
eco2-cone-cases``). The mapped patch is 23 gates and one flop:

=====================  =====  =====================  =====
Cell                   Count  Cell                   Count
=====================  =====  =====================  =====
INVx1                  7      AO22x1                 2
NAND2x1                6      AOI22x1                1
NOR2x1                 7      SDFHx1 (spare flop)    1
=====================  =====  =====================  =====

Spares, taps and timing before routing
--------------------------------------

``make eco2-assign`` put the patch on 24 spares in five clusters of the top region
(t00, t01, t03, t04, t07), the register on ``spare_t04_flop_1``, a flop on ``top_clk``, with
the AXI cluster t06 left out (Hand-off below). The largest taps and the grant-path ones:

.. code-block:: text

   tap                                   spare pin                  reach um  load fF  watched
   _00019_                               spare_t01_inv_0/A              47.3     8.78
   _02311_                               spare_t00_nor2_1/A             39.1     7.74
   _02234_                               spare_t04_nand2_0/A            38.3     7.58
   _02271_                               spare_t00_nand2_1/B            37.6     7.45
   ...
   _00010_                               spare_t07_nand2_1/A             6.9     2.15  yes
   _00007_                               spare_t07_nand2_0/A             5.4     1.89  yes
   tap budget 10.00 fF: 0 over

The first patch tapped the sixth arbiter valid (``_00012_``) 34.6 um away, which cost its
grant paths 57.0 ps on estimated wires, over the 20 ps allowed; its buffered copy
``net5410``, 17.6 um from t01, costs 9.9 ps. The mask request valids cost 52.8 and 77.9 ps
there, on paths with 772 ps of slack, since they are not arbitrated. ``make eco2-preroute``
then passed in every mode:

.. code-block:: text

   tap    _00007_                    u_arbiter.valid_q[0]$_SDFF_PP0_/QN *            250.9    269.9     33.2     25.6
   tap    _00010_                    u_arbiter.valid_q[3]$_SDFF_PP0_/QN *            247.8    262.3     42.7     37.0
   tap    net5410                    rebuffer5409/Y                                  233.0    242.9     86.1     81.4
   spare  spare_t03_ao22_0           AO22x1_ASAP7_75t_L                              286.9  untimed     54.8  untimed
   spare  spare_t04_flop_1           SDFHx1_ASAP7_75t_L                              690.7  untimed     79.0  untimed
   func: PASS
   capture: PASS
   shift: PASS

The worst new path has 286.9 ps of setup at SS (``spare_t03_ao22_0``, ID bit 1) and 38.2 ps
of hold at FF (``spare_t04_nor2_1``, REFUSED's next value), so no spare buffer was needed
for delay.

Routing
-------

``make eco1-reroute-causes`` reran ECO 1's patch stage with a DEF after each route step and
classified each of its 858 rerouted nets by the step that first changed it:

.. code-block:: text

   class              nets  patches      groute      route1      route2      route3
   connections          52        0          33          19           0           0
   taken up             44        0           0           0           0          44
   neighbours          180       57           0         143          15          22
   fault windows        29       10           0          13          15           1
   clock                14       12           0          10           0           4
   others              539      347           0         279           4         256
   all                 858      426          33         464          34         327

Global routing re-planned the changed nets alone, and the hold and finish stages changed
none. The first detailed route of the 37 changed nets rewired 464 other nets and the two
fault rounds 361 more, and 426 of the 858 differ from the release only in the small patch
shapes that the router adds. Most of those nets lie 5 to 30 um from any new wire, so no
rule of distance would have kept them. The cause is that the detailed router reworks the
whole database around whatever it routes.

ECO 2 routes its 53 changed nets in a scratch copy where every other net is special
wiring: the 19 tapped nets, 23 new nets, the register's output net and the tie nets of the
five clusters. A trial edit of 23 spare inputs (``make eco2-route-trial``) had rerouted its
27 changed nets and no other, against 494 nets for the same edit routed as ECO 1 was, so
the sign-off goal is the changed-net count, 53. The real route:

.. code-block:: text

   held as special nets: 18130; to route: 53
   routing faults after the held-net route: 0
   spliced 53 nets; every other net, special net and component equals the start's

Sign-off counts 53 nets rerouted, on M1 and M2 (53 each), M3 (45), M4 (32), M5 (16), M6 (6)
and M7 (1), so no net beyond the changed ones has a cause to name.

Sign-off
--------

``make signoff-eco2 SIGNOFF_FLAGS=--record SIGNOFF_BARS=`` wrote the ECO's rows of
runs/signoff.csv (after the grade's slice, ``make g1-signoff-slice``, which passed), on
the layout without t06 (Hand-off below):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS prf_top_1ghz_eco2: 31 passed; not applicable: antenna, faults, record

The frozen check held ports, pins, pin order, outline, placement, base layers and clock
tree to release 2.1's top, and the goals gave 0 cells added, removed, moved and resized
and 53 nets rerouted. A first run without a record failed only its record check, as it
must. A first own-check run failed its x check: the x check's bench took the ID for
fixed at 0x5052_4601 and read 0x5052_4602 from ECO 2's RTL. It now reads the ID of the
sources under test. ``make g1-signoff-top`` passed on release 2.1's top in the same build
(32 checks, the lock counted), for the comparison below.

Own checks and bench
--------------------

``make own-checks-eco2`` passed every check on the ECO's views: the x check on the RTL and
the netlists at both AXI phases (ID read back as 0x5052_4602, BIST_STATUS known after both
resets), the chains, the shift simulation (11,090 of 11,090 cells captured a known value,
``spare_t04_flop_1`` among them with its functional D), BIST with a stuck bit in each of the
34 SRAMs, hold buffers (top 7.15%), SLVT (top 3.10%), shift edges, drop in shift, flat
timing, the fault bench with its nine mutants caught, the floorplan check and the spare
check:

.. code-block:: text

   pass  ties  672 spare inputs on their own cluster's tie nets, 46 inputs of used spares off the ties
   pass  outputs  327 spare outputs open, 18 flop outputs on their chains, 24 used spares driving their nets
   pass  used  24 spares in 5 clusters: t00 inv_0, nand2_1, nor2_0, nor2_1; t01 inv_0, nand2_1, nor2_0; t03 ao22_0, inv_3; t04 ao22_0, aoi22_0, flop_1, inv_0, inv_3, nand2_0, nand2_1, nor2_0, nor2_1; t07 inv_2, inv_3, nand2_0, nand2_1, nor2_0, nor2_1
   note  coverage_left_top  4 untouched complete clusters reach 134,292 of 292,865 sites within 25 um (45.9%)
   note  coverage_left_channel  16 untouched complete clusters reach 269,016 of 269,016 sites within 35 um (100.0%)

The top region keeps 394 unused spares, but only four of its nine clusters are untouched,
so a second change there finds a complete cluster within 25 um of 46% of its sites; every
cluster of the channels and port strips is still complete.

``make eco2-tb`` passed the REFUSED run in the simulator, the fault bench and the thirteen
runs in Verilator (0.63 s in all, limit 40 s). The REFUSED cases, counted by the run:

.. code-block:: text

   CHECKS refused cases: bist_vector 3 bist_mask 5 force_alone 2 force_and_bist 2 start_while_busy 3 around_start 10 start_clear 3 last_busy_cycle 8 first_read 2 ...
   CHECKS refused model: BIST_STATUS reads judged with REFUSED 0 644, with REFUSED 1 1046, left open by REFUSED 0; BUSY from H+2 to F = H+1292

On release 2.1's grade sources the same bench failed as it must (``make eco2-tb-base``):

.. code-block:: text

   BENCH ERROR cycle 177: read 000 (ID) handshaked at edge 176 gave 50524601 resp 00, the model expects 50524602 resp 00, ID revision 01, expected 02
   BENCH ERROR cycle 1695: REFUSED case bist_vector: after vector requests while busy: read 024 (BIST_STATUS) gave 00000001 resp 00, expected 00000009, BIST_STATUS.REFUSED 0, expected 1

The grade's design description keeps its twelve runs, the most that sign-off's design
check takes, so the directed run plays the REFUSED cases at its end and ``+test=refused``
runs them alone in ``make eco2-tb``.

Paths through the changed pins
------------------------------

``make eco2-paths``, on the final databases and parasitics, setup at SS and hold at FF
(func and capture alike):

========================  ===============  ===============  ===============  ===============
Pin                       setup, 2.1 (ps)  setup, ECO (ps)  hold, 2.1 (ps)   hold, ECO (ps)
========================  ===============  ===============  ===============  ===============
u_axi.rdata_q[0] D        502.5            409.8            28.2             45.8
u_axi.rdata_q[1] D        487.7            334.1            32.9             46.9
u_axi.rdata_q[3] D        594.1            495.0            33.0             56.8
spare_t04_flop_1 D                         483.1                             36.2
========================  ===============  ===============  ===============  ===============

Every hold path into the read bits starts at ``axi_araddr[4]``.

Hand-off
--------

``make handoff-eco2`` built the grade's views from the ECO's database and read each one
back, with the chain definitions equal to release 2.1's. With the read decode on the AXI
cluster t06, its comparison of the Liberty models with sign-off failed at one port:

.. code-block:: text

   axi_awaddr[4]        hold   SS         112.6     117.8   -5.3
   largest difference 5.3 ps (limit 5 ps)
   FAIL axi_awaddr[4] hold at SS: model 112.6 ps, sign-off 117.8 ps

On release 2.1's top the same port read 112.5 ps against 117.2 ps (``make g1-handoff``,
largest difference 4.8 ps). The model did not move, while sign-off read the port's hold
0.6 ps later at SS, 0.5 ps at TT and 0.3 ps at FF, and no other compared port moved by
more than 0.4 ps. t06's cells lie at y = 320.2 um between ``input20`` (x = 17.1 um) and
``hold8202`` (x = 38.2 um), under the wire that carries ``axi_awaddr[4]`` between them, so
the new wires to them couple to it in sign-off's extraction. With t06 left out (``E2_AVOID``)
sign-off read that port at 117.2 ps again, and the comparison passed:

.. code-block:: text

   axi_awaddr[4]        hold   SS         112.5     117.2   -4.7
   largest difference 4.8 ps (limit 5 ps)
   verdict PASS

The read decode then sits in t04 and t00, with taps of up to 39 um, and every new path
still met before routing and in sign-off. ``make eco2-lef-compare`` found the ECO's LEF
abstract equal to release 1.2's (outline, 4,553 pins, 4,590 shapes).

Before and after
----------------

``make eco2-comparison``, release 2.1's grade top (``make g1-signoff-top`` and ``make
g1-own-checks`` in the same build) beside the top with ECO 2; the slice is the same:

=====================================  =========  =========
Figure                                 Top 2.1    Top ECO 2
=====================================  =========  =========
setup at SS, func and capture (ps)     72.3       71.9
setup at SS, shift (ps)                121.0      120.9
hold at FF, every mode (ps)            19.7       19.7
power at the workload (mW)             108.81     108.82
leakage at the workload (uW)           7.02       7.01
drop at the workload (%)               1.24       1.24
drop in shift (%, own check)           0.993      0.993
cell area (um2)                        1,639.7    1,639.7
placed cells, spares apart             13,576     13,576
spare cells (used)                     418 (0)    418 (24)
hold buffers (% of cell area)          7.15       7.15
SLVT (% of logic cells)                3.10       3.10
wirelength (um)                        123,533    124,311
clock latency at SS (ps)               338.7      338.9
clock skew (ps)                        9.4        9.3
chains (flops)                         739-741    739-741
flat setup at SS, func (ps)            77.3       77.2
flat setup at SS, capture (ps)         21.9       21.9
flat setup at SS, shift (ps)           118.8      118.7
flat hold at FF, func, capture (ps)    7.0        6.9
flat hold at FF, shift (ps)            13.3       13.3
cells added, removed, moved, resized              0, 0, 0, 0
nets rerouted                                     53 (the changed nets)
=====================================  =========  =========

The own flat check's grant class (paths from the arbiter's registers) has 551 endpoints
and 81.4 ps at worst in release 2.1's grade, and 552 (the new register among them) and
81.3 ps with ECO 2. The clock latency moved by 0.2 ps with no clock net rewired, by
coupling to the new wires.

Unchecked and weak
------------------

The patch functions are written by hand over the base's nets, and the cone step proves
them; a later ECO on another base needs them written again. The proof leaves the scan
outputs and the slices' scan inputs out, since they follow the chains. The OR of the
request valids is mapped as a chain of seven gates, not a tree, which the timing above
allows. In the bench, a clear one core cycle late (H+3) can't be seen, since reads land on
AXI edges only (H+2 and H+4), every case runs on one seed, FORCE_REPLAY and BIST together
are tried only with FORCE_REPLAY set while BUSY is high, and where the bench does not know
BUSY a request counts by the replay that it saw, and a read whose REFUSED that leaves open
goes unjudged (none did).
