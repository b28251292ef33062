Svir-PRF specification
======================

Svir-PRF is the vector physical register file of one core. It holds 128 vector registers of
512 bits and 128 mask registers of 64 bits. In every cycle it reads six vector operands and
two mask operands and takes two vector write-backs and one mask write-back. It runs at
850 MHz (1.176 ns) in the ASAP7 kit.

We build it as four identical 128-bit slices (``prf_slice``, hardened once and placed four
times) under a top level (``prf_top``). The top arbitrates the reads, broadcasts read and
write addresses and bypass selects to the slices, and holds the mask registers, the
AXI4-Lite registers, BIST control and the clock structure. The ports, the registers and the
rules that a testbench checks at them are in the interface specification. What the chip
has to provide and observe is in the integration notes.

Levels and units
----------------

=============================  ========  ====================================================
Level                          Copies    Units
=============================  ========  ====================================================
``prf_top``                    1         request register and arbiter, write-back tag
                                         pipeline and bypass selects, broadcast registers
                                         (one set per slice), mask register file (2 x
                                         fakeregfile_128x64) with its own bypass, AXI4-Lite
                                         slave and registers, counters, BIST sequencer and
                                         mask BIST engine, reset sequencing, stagger clock
                                         gates, ring counter, AXI clock gate and the
                                         tie orders' clock gate
``prf_slice``                  4         north-edge registers, write-back stages, bank
(``u_slice0`` north to                   write muxes, 8 x fakeregfile_64x64, read data
``u_slice3`` south)                      registers, crossbar, operand registers, BIST engine
=============================  ========  ====================================================

Slice k holds bits 128k to 128k+127 of every vector register. A tag is 7 bits: the bank is
tag[0] and the row is tag[6:1]. A bank is four 64x64 SRAMs, copy 0 low and high half and
copy 1 low and high half. Each copy is a read port of the bank, and the one write port
writes both copies. Read port p (0 to 3) is copy p%2 of bank p/2. Every SRAM, clock gate
and synchronizer is instantiated through a wrapper (``prf_sram_64x64``,
``prf_sram_128x64``, ``prf_clock_gate``), and both clock pins of an SRAM take the same
clock.

The sizing parameter is ``BYPASS_DEPTH`` (D below). It sets the write-back stages in each
slice and in the mask path, the crossbar width (4 read ports and 2(D-1) bypass stages) and
the stage that writes the SRAM. The plan sets D = 3 and allows 4. D = 2 cannot be built
(see the bypass window below).

Read pipeline
-------------

Cycle R is the cycle in which a request is valid on the top's pins.

======  ==================================================  ==========================================
Cycle   Top                                                 Slice
======  ==================================================  ==========================================
R       request (valid, tag, age) captured in the request
        register at the end of R, if ``ready`` is high
R+1     grouping, grant and read port of each request;      
        replay, read enables and rows registered, the
        rows in the broadcast registers
R+2     replay on its pins                                  read enables and rows cross on M7 and are
                                                            captured at the north edge
R+3     bypass selects computed from the write-back tag     address registers drive the SRAM read
        pipeline and registered, one copy per slice         ports; the SRAM reads at the end of R+3
R+4     selects cross to the slices                         SRAM data captured in the read data
                                                            registers, selects in the select register
R+5                                                         crossbar: each operand takes one of the 4
                                                            read ports or 2(D-1) bypass stages, into
                                                            the operand register
R+6     mask operands on their pins                         operands on the east pins
======  ==================================================  ==========================================

From request to operand is six cycles, the requirements' limit. Grant and replay are decided
in R+1 from the registered requests, as the scheduler's replay timing asks.

Write-back pipeline
-------------------

The tag and valid of a write-back come from the scheduler one cycle before the data
(cycle W-1), since it knows each pipe's fixed latency. The data arrives at every slice's
west edge in cycle W.

=======  ===============================================  =============================================
Cycle    Top                                              Slice
=======  ===============================================  =============================================
W-1      tag accepted or dropped (``ready``, BIST, bank
         conflict) and registered in tag stage 1; for
         D = 3 the bank's write enable, row and bus
         select go into the broadcast registers
W        for D = 4 the write broadcast registers load     data on the west pins, into stage 1 at the
         from tag stage 1                                 end of W; for D = 3 the write is registered
                                                          at the north edge
W+1                                                       D = 3: stage 1 writes both copies of its
                                                          bank at the end of W+1. D = 4: the write is
                                                          registered at the north edge
W+2                                                       stage 2 is a bypass source; D = 4: stage 2
                                                          writes the SRAM at the end of W+2
W+k                                                       stage k (2 to D) is a bypass source
=======  ===============================================  =============================================

In general the SRAM write commits at the end of W+D-2 from stage D-2, and its enable, row
and bus select are registered at the slice's north edge by the end of W+D-3. Stage 1 only
feeds the SRAM write (for D = 3) and the next stage. Stages 2 to D feed the crossbar.

Grant and replay
----------------

A group is the set of valid requests of one cycle that carry the same tag. Age is 4 bits
and a larger value is older. Equal ages go by the bank's tie order. Each bank keeps an
order of the six request slots, which the core reset sets to 0, 1, 2, 3, 4, 5. A group
takes the age and the tie position of its oldest member, so no two groups tie. Each bank
grants its two oldest groups, and every member of a granted group is granted. Every other
valid request gets ``replay`` in R+2. The older granted group of a bank reads copy 0 (read port 2b), the other copy 1 (port 2b+1). Six
operands are granted in a cycle when, after grouping, no bank holds more than two distinct
tags.

For example, with the tie orders as the reset leaves them, requests 0 (tag A, age 9), 1 (C,
5), 3 (B, 8) and 4 (C, 8) in one bank form groups A (9, slot 0), B (8, slot 3) and C (8, slot 4).
A and B are granted and requests 1 and 4 are replayed. Had a group taken its first member in
the tie order, C would rank as slot 1 and request 3 would be replayed instead.

At the end of every cycle R+1 without a refusal, the slots that were granted a request of a
bank at age 15 move behind all the others in that bank's order. They keep their order among
themselves, and so do the others. Grants below 15, grants in the other bank and cycles with
a refusal leave an order as it is. This bounds the replays. A request at age 15 that loses
has two slots ahead of it in its bank's order, the oldest members of the two granted groups,
both granted at 15, and both move behind it. Its own slot moves only by a grant at 15 in the
bank, so as long as no other request of the bank comes into that slot at 15 while it waits
there, it loses at most twice at 15. Since the scheduler raises the age at every reissue
below 15, a request that is issued again in the same slot until it is granted gets its grant
after at most 17 replays by arbitration, at most 2 of them at age 15. Replays in cycles with
a refusal are not counted.

Other requests may use the slot between a replayed request's issues, as a scheduler that
issues in every cycle does: it learns of a replay only in R+2 and has sent requests into the
slot in R+1 and R+2. Those of the other bank, and those of the same bank below 15, leave the
waiting request's place alone.

The register file keeps no state for a replayed request, and the scheduler must issue it
again. While BIST is busy or CONFIG.FORCE_REPLAY is set, every valid request is refused in
its cycle R+1 and replayed. The arbiter never builds the groups. It compares requests
pairwise: request j outranks request i's group when it is in the same bank and older than
every member of that group, and i is refused when requests of two other tags outrank it.
This gives the same order as the group rule. Each tie order is held as 15 bits, one for each
pair of slots, and of each pair the slot granted alone at 15 in the bank goes behind. Only a
request at age 15 can move an order, so the 30 bits sit behind a clock gate of their own that
opens in reset and in the cycles R+1 that hold a valid request at 15. The
protocol model ranks the groups by their oldest members and checks its grants against the rule written per tag. It does not model
the arbiter's matrices, which the testbench checks against its reference model.

Two write-backs to one bank in one cycle (tag cycle W-1) are a protocol error. Bus 0 is
written and bypassed as usual, bus 1 is neither written nor bypassed, ERROR.WB_CONFLICT is
set and CNT_WB_CONFLICT counts the cycle. Two write-backs of one tag in one cycle are a
case of this.

Bypass window
-------------

The SRAM is read at the end of R+3 and written at the end of W+D-2. A write that commits
at an earlier edge, W+D-2 <= R+2, is in the SRAM when it is read, which is every W <= R+4-D.
The write of W = R+5-D commits at the read edge itself. The SRAM output is then not used,
because that write-back is in stage D in R+5. In R+5 stage k holds the data of W = R+5-k,
so stages 2 to D hold W = R+3 down to R+5-D. Together the SRAM and the stages cover every
W <= R+3 with neither a gap nor an unused stage:

=============  =========================================  =========================================
Data cycle     D = 3                                      D = 4
=============  =========================================  =========================================
W <= R         SRAM                                       SRAM
W = R+1        SRAM (written at the end of R+2)           stage 4 (SRAM written at the read edge)
W = R+2        stage 3 (SRAM written at the read edge)    stage 3
W = R+3        stage 2                                    stage 2
W >= R+4       not seen                                   not seen
=============  =========================================  =========================================

A granted request in cycle R therefore returns the latest value of its tag whose data
arrived in or before R+3. The selects are computed in R+3. At that time the tag of every
write-back with W <= R+3 has been registered, because it arrived in W-1 <= R+2. Each
operand takes the youngest matching stage, or else its read port. A result reaches a
dependent operand pin three cycles after its data arrives (data in W, stage 2 in W+2,
crossbar in W+2, operand pin in W+3), the requirements' limit.

The one-cycle tag lead is what makes this fit with every path from the top to a slice
registered. If the tag came with its data in W, the write-back of W = R+3 would be
registered only at the end of R+3, after the selects had been computed. The selects would
have to move to R+4 and share that cycle with the 280 um broadcast to slice 3, or the
dependent operand would leave in W+4.

D = 2 cannot be built with this lead. The SRAM would have to be written at the end of W
from the west pins themselves, and its write enable and row would have to be registered in
slice 3 by the end of W-1, the cycle in which the tag reaches the top's pins. Neither path
would pass a register of the top.

Mask path
---------

The mask registers are two 128x64 SRAM copies in the top, written together from the one
mask write-back bus (tag in W-1, data in W). Mask request i reads copy i with the whole
7-bit tag as its address, so mask requests are never arbitrated. They are refused only
while BIST is busy or FORCE_REPLAY is set, and then get ``mask_replay`` in R+2. The mask
path keeps the slices' timing: D stages, the SRAM read at the end of R+3, the write at the
end of W+D-2 from stage D-2, and a crossbar of the 2 read ports and stages 2 to D. Since no
broadcast is needed, its selects are computed in R+4. Mask operands leave at R+6 and follow
the same bypass rule as the vector operands.

BIST
----

BIST is started by writing 1 to BIST_CTRL.START. From then on BIST is pending: every valid
request and mask request is refused, and every write-back, vector and mask, is dropped and
counted in CNT_WB_DROP and ERROR.WB_DROPPED. The march starts only after every read already
granted has left the SRAMs and every accepted write-back has been written. With BUSY rising
at edge B, the last granted read meets the SRAMs at edge B+2 and the last accepted
write-back commits at edge B+D-1, so the first march access must come at B+3 or later for
D = 3 and at B+4 or later for D = 4 (the pipeline model fails one edge earlier). The
sequencer starts the engines eight edges after B, which leaves margin for the broadcast to
the slices.

The four slice engines and the mask engine then run together: March C- with solid
backgrounds (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0). An engine makes one
access per cycle, so no row is ever read and written at one edge, and compares read data
in the cycle after the read. That is 640 cycles for the 64 rows of a slice and 1,280 for
the 128 rows of a mask SRAM, so BUSY lasts about 1,300 core cycles. BUSY covers both pending
and running. The top collects each engine's result as the engine finishes: a failing
slice's unit bit shows while BUSY is still high, since the slices' marches end long before
the mask's, and DONE, FAIL and the mask bit are set when all five engines are done. The
results hold until the next START. After BIST every register, vector and mask, reads as zero
until written, because the march ends on zeros. No write-back is accepted while BUSY is
high, so no bypass stage holds an older value.

Register map
------------

A 32-bit AXI4-Lite slave with a 12-bit address, on ``axi_clk``, holds ten registers. The
fields, reset values and access rules are in the interface specification.

The ID's low byte is a revision. Releases 1.0 to 1.2 and the 1.0 GHz grade of releases 2.0
and 2.1 read 0x01. Release 2.2's 1.0 GHz grade carries ECO 2, a change made in metal only on
the grade's spare cells, and reads 0x02. Its BIST_STATUS bit 3 is REFUSED, a sticky flag set
when BIST refuses a request or a mask request, so that BIST software can tell whether the
scheduler kept issuing during a run. Release 2.2's 850 MHz top is release 1.2's, which
reads revision 0x01 and BIST_STATUS bit 3 as 0.

=======  ===================  =====================================================
Address  Register             Purpose
=======  ===================  =====================================================
0x000    ID                   0x5052_4601, or 0x5052_4602 with ECO 2 (revision)
0x004    CONFIG               counter enable and forced replay (AXI domain)
0x008    STATUS               ready and BIST state
0x00C    ERROR                sticky write-back conflict and drop
0x010    CNT_REPLAY           vector requests that lost arbitration
0x014    CNT_CONFLICT         cycles with more than two tags in some bank
0x018    CNT_WB_CONFLICT      cycles with two write-backs to one bank
0x01C    CNT_WB_DROP          write-backs dropped during BIST
0x020    BIST_CTRL            START
0x024    BIST_STATUS          BIST state, failing units, and REFUSED with ECO 2
=======  ===================  =====================================================

Clocking
--------

=================================  ==============  =================================  =========
Clock                              Modes           Source                             Period
=================================  ==============  =================================  =========
``core_clk``                       func, capture   port ``clk``                       1.176 ns
``axi_clk``                        func, capture   AXI clock gate, one pulse in two   2.352 ns
``test_clk``                       shift           port ``clk``, from the tester      2.0 ns
``shift_clk_top``,                 shift           the five stagger gates             10.0 ns
``shift_clk_slice0`` to ``3``
``core_clk`` (slice)               func, capture   slice port ``clk``                 1.176 ns
``shift_clk`` (slice)              shift           slice port ``clk``                 10.0 ns
=================================  ==============  =================================  =========

The clock tree starts at port ``clk`` and passes five stagger clock gates in the top, one for
the top's own registers and one for each slice's ``clk`` pin. In func and capture every gate
is open. In shift a one-hot ring counter of five flops on the ungated clock opens them in
turn, the top first and then slice 0 to slice 3, so each group gets one pulse in every five
tester cycles. With the tester at 500 MHz that is a 100 MHz shift whose groups rise 2.0 ns
apart at every corner, more than the 1.5 ns that the requirements ask for. The ring is not
scanned and loads the top state (5'b00001) in every cycle with ``scan_en`` low, so every load
and unload starts with the top group, runs in whole rounds of five tester cycles, and the
ring never holds zero or two ones. A gate's enable is ``~(test_mode & scan_en) | ring[k]``.

A delay chain cannot do this. Five rising edges at least 1.5 ns apart at FF span 6 ns. At SS
the same chain is r times slower, so it spans 6r ns, and the gap from slice 3 back to the next
top pulse is 10 - 6r ns. That gap is 1.5 ns or more only for r <= 1.42. The kit's LVT and RVT
buffers are 1.6 to 2.2 times slower at SS than at FF in the middle of their Liberty tables,
and up to 2.4 over the whole tables, so the edges would spill past the 10 ns period at SS.
Only rising edges can be meant, because ten edges 1.5 ns apart do not fit in 10 ns. The
tester therefore drives ``clk`` at 500 MHz in shift, which the integration notes state as a
test protocol rule.

The AXI domain is a clock gate after the top's stagger gate. Its enable is the input
``clk_axi_en``, which the chip's clock controller drives high in the core cycle before each
rising edge of its 425 MHz AXI clock. Our ``axi_clk`` therefore has the phase of the AXI
master's clock by construction, with no divider state of our own that a reset could put out
of phase. Its test enable is ``scan_en``, so it shifts with the top group and runs divided
in capture. The arbiter's tie orders have a gate of the same kind after the top's stagger
gate (Grant and replay), with ``scan_en`` as its test enable. Paths between ``core_clk`` and ``axi_clk`` are synchronous and fully timed, with
no synchronizer. Core-domain effects of an AXI write are sampled only in the first core
cycle after an AXI edge, so each write acts exactly once.

Resets
------

Both resets are synchronous and active low. ``rst_n`` resets the core domain and
``axi_rst_n`` the AXI domain. No port accepts a transfer while the logic behind it is in
reset.

``rst_n`` is sampled at an ``axi_clk`` edge. That copy closes the AXI port and drops
``ready`` before any core register is reset. The core takes its reset from a second copy one
AXI cycle later, through the top's core reset register and one reset register per slice in
the top, and each slice adds a reset register of its own. With E the first core edge that
samples ``rst_n`` at its new level, and A equal to E when E is an AXI edge and E+1 when it
is not:

=====  ==========================================  ==========================================
Edge   ``rst_n`` falls                             ``rst_n`` rises
=====  ==========================================  ==========================================
A      AXI ready outputs low                       first AXI copy high
A+1    ``ready`` low
A+2    second AXI copy low                         second AXI copy high
A+3    top and per-slice reset registers low       top and per-slice reset registers high
A+4    top registers take their reset values;      slices' own reset registers high;
       slices' own reset registers low             ``ready`` and the AXI ready outputs high
A+5    slice registers take their reset values     first request captured
=====  ==========================================  ==========================================

The sequence needs ``rst_n`` low at one AXI edge, two core cycles. Its minimum length is
specified as 16 core cycles (8 AXI cycles). That is more than the six edges from E to the
last slice register and the seven cycles of the read pipeline together, so every request
and write-back that was accepted before ``ready`` fell has ended, or has been stopped,
before ``ready`` rises again, in both AXI phases. A core reset alone resets every register
of the core domain in the top and the slices: the pipelines, counters, ERROR, the BIST state
and its results. It does not clear the SRAMs, and the register contents are undefined after
a core reset until written. CONFIG and the AXI slave keep their state, and a response already
valid completes.

``axi_rst_n`` is sampled at ``axi_clk`` edges and resets the AXI slave and CONFIG only. The
AXI ready and valid outputs are also gated by ``axi_rst_n`` at once, so no transfer is
accepted in a cycle in which it is low. Its minimum length is 2 AXI cycles (4 core cycles):
one edge resets every register of the slave, and the second is margin. An AXI reset alone
drops any transfer in progress and leaves vector and mask traffic running, except that
CONFIG returns to CNT_EN = 1 and FORCE_REPLAY = 0.

Modes
-----

=========  =============  ===========  ========================================================
Mode       ``test_mode``  ``scan_en``  Behaviour
=========  =============  ===========  ========================================================
func       0              0            all gates open, ``core_clk`` and ``axi_clk`` timed
capture    1              0            at-speed capture; the read data registers take the
                                       data on the SRAM write port instead of the SRAM output
                                       (memory bypass), so the crossbar is testable without
                                       the SRAMs
shift      1              1            ring counter opens one gate per tester cycle; every
                                       SRAM read and write enable is held low
=========  =============  ===========  ========================================================

``test_mode`` low with ``scan_en`` high is not a mode and must not be driven.

Scan
----

Chains are stitched by placement on the netlist, with at most 800 flops each and balanced
within 5% over the whole design. A chain that crosses shift groups always runs from a later
group to an earlier one (slice 3 to slice 2 and so on, to the top). The launching group
then pulses 2 ns after the capturing one, which gives about 2 ns of hold margin, and the
capturing group's next pulse comes 8 ns later, which gives 8 ns of setup. A chain running
the other way would have only 2 ns of setup and would move a bit twice in one round, so it is
never built. No chain ends on the first stage of a synchronizer (the design has none), and
the ring counter is not scanned.

Each slice has four scan ports: three full chains and one partial chain, the same in every
slice. The top has 15 chains:

=================  ==========================================================================
Top chain          Contents, in shift order
=================  ==========================================================================
3k+c (k 0 to 3,    slice k, full chain c
c 0 to 2)
12                 slice 3 partial chain, slice 2 partial chain, then top flops
13                 slice 1 partial chain, slice 0 partial chain, then top flops
14                 top flops
=================  ==========================================================================

The lengths follow from the flop counts of synthesis. With 2,390 flops in each slice and
1,375 scan flops in the top (the run record Slice shape: corridor or stacked SRAMs and the
physical design derivations), the design holds 10,935 scan flops, 729 for each of 15 chains.
Full chains of 729 leave partial chains of 203, and chains 12 and 13 take 406 of them and
323 top flops each. Joining all four partial chains in one top chain would need 812 flops
there to balance the design, over the limit, which is why they run in pairs. The lengths
are set again whenever synthesis changes a flop count, and the chain definition written
after stitching is the hand-off view.

Floorplan
---------

The requirements ask for slices of about 2:1, long side west-east, at 48% utilization of
cells and macros over the core, stacked north to south with channels of at most 12 um. The
common logic and the mask SRAMs sit to the north. Results enter on the west edge, operands
leave on the east edge, and addresses, selects and scan use the north edge.

**Slice.** The plan sizes the slice at about 140 x 70 um. The eight SRAMs (8.36 x 28 um)
stand in four columns in the west half. Column p holds read port p, the low half north and
the high half south, so 128 bits of read data leave each column. The SRAM pins are all on
one edge of the macro, so the north macros are mirrored (MY) and the south ones turned
(R180). Both pin edges then face east toward the read data registers, and the data pins of
both sit next to the middle of the column. Over a macro M1 to M4 are blocked and M5 runs
north-south, so M6 is the only west-east layer there. The plan leaves a west-east corridor
of 70 - 2 x 28 = 14 um between the two macros of each column. The crossbar and the operand
registers fill the east half, so the 768 operand bits never pass over an SRAM.

A net crosses a column when it has pins west and east of it. With the write-back stage 1
and the bank write muxes in a strip at the west edge, column p is crossed by the read data
of the columns west of it, by both write-back buses on their way to the later stages in the
east half, and by the write data of the columns at and east of it (whose pins face east):

======  ==========  ==============  =================  =======  =======================
Column  Read data   Write-back      Write data         Total    Share of 875 M6 tracks
        from west   buses           to the column's
                                    pins
======  ==========  ==============  =================  =======  =======================
0       0           256             256 (both banks)   512      59%
1       128         256             256                640      73%
2       256         256             128 (bank 1)       640      73%
3       384         256             128                768      88%
======  ==========  ==============  =================  =======  =======================

The M6 tracks over the two macros of a column are 56 um / 0.064 um = 875. The corridor adds
about 360 M2, 290 M4 and 220 M6 tracks (some 870 in all), so no column is above 45% of its
crossing tracks, provided M6 over the macros carries no supply straps. Channels between
columns get soft blockages. Each SRAM input needs about 55 ps of hold at FF (the typical
view's 50 ps plus 10%), and the hold buffers at the 624 SRAM inputs of a slice are planned
into the 8% hold allowance.

The layout changed two things of this plan. It stacks the two SRAMs of a column with only
their halos between them, because the corridor gave a 1.48:1 slice on the synthesized
netlist, and it builds the write data of both banks east of the SRAMs beside the read data
registers, so the east column carries 945 crossings. The run record Slice shape: corridor or
stacked SRAMs compares the arrangements, and the physical design derivations give the die,
the column spacing and the counted crossings.

**Top.** The top region (about 140 x 38 um) lies above slice 0 and holds both mask SRAMs
upright (8.36 x 33.6 um), their pins facing the logic between them. Turning them R90 to fit a
lower region would put their M4 pins on an edge that M4 runs along. The slices follow below
with channels of about 10 um, so the planned core is about 140 x 360 um.
The broadcast registers sit at the south edge of the top region. Their nets run south on M7
over the slices, with a repeater in each channel they cross. The longest, to slice 3, is
about 280 um and has a full cycle (R+2 for the addresses, R+4 for the selects). The top's own
pins sit at the die edge beside the slice pins that they serve, so results and operands pass
the top on short straight wires.

Power grid and IR drop
----------------------

The bumps are on M9 at a 50 um pitch, VDD and VSS alternating. The top routes signals on M1
to M7, puts M7 straps over the slices, and feeds them from an M8 and M9 mesh. Slices route
on M1 to M6 and have their supply pins on M6 straps, with M5 straps over the whole core and
no M6 straps over the SRAM rows, whose M6 tracks are kept for the crossing wires.

The requirements allow 3% of static drop per rail at 1.25 times the functional peak. Static
drop scales with current, so that is 3 / 1.25 = 2.4% at the peak workload's power. The drops
of the two levels add, so the 2.4% is divided: 1.8% to the top, from bump to slice supply
pin, and 0.6% to each slice, from its pin to the cells. The top carries the whole block's
current across the die, while a slice's current travels only a few microns on dense straps,
so the top gets the larger share. For IR the SRAMs draw 1.2 mW per 64x64 instance (9.6 mW in
each slice) and 1.8 mW per 128x64 instance (3.6 mW in the top), as estimates. The logic's
power comes from the sustained workload's activity on the synthesized netlists. Drop in
shift is checked by the project's own script against the same shares.

Sizing
------

The plan estimates 22,000 instances in each slice and 10,000 in the top, with D = 3 and
D = 4 allowed. The count is set after the first synthesis, and the sizing parameter is the
only thing that may move it. The first synthesis came out far below the estimate, so D is 4,
the largest allowed depth, and the planned size is corrected to the synthesized one: 9,412
cells and 2,390 flops in each slice (the run record Slice shape: corridor or stacked SRAMs)
and 5,210 cells with 1,380 flops in the top (the run record Top first full pass). The limits
of both levels keep twice the plan's estimate as their ceiling.

The plan's 98,000 instances are placed instances. On the layouts of release 1.1 the slice
places 14,517 (12,131 cells with the clock tree and repair buffers, 2,378 well taps and 8
SRAMs) and the top 17,682 (12,376 cells, 5,304 taps and 2 SRAMs, the four slices left out),
so the block places 75,750 in all, fill left out; with ECO 1 the top places 17,686 and the
block 75,754 (``make instance-counts``, run record Release 1.2). Synthesis gives 42,881 cells
(4 x 9,403 + 5,269, sign-off's count), without taps, tree and repair buffers. The corrected
plan is these counts.

Margins
-------

These are the plan's derivations. The timing constraints derive the port and partition
budgets in full, and the figures of the routed levels stand in the run records.

**SRAM read path.** The SRAM has only a typical view, which gives 218 ps from clock to data.
With its 10% derate that is 240 ps, so of the 1,141 ps that the 35 ps of uncertainty leaves
in R+4, about 900 ps remain for the wire from the column to the read data register and its
setup. The address path in R+3 needs the SRAM's 50 ps setup plus 10% (55 ps) after a
register at the north edge, also with most of the cycle to spare. The margins of the SRAM
paths rest on the typical view and are estimates.

**Broadcast to slice 3.** The longest broadcast runs about 280 um from the south edge of the
top region over slices 0 to 2, with a repeater in each channel. The timing constraints put it
at about 330 ps at SS, so a full cycle leaves slice 3 about 810 ps for its own path to the
north-edge register.

**Scan crossings.** A later group launches 2 ns after the earlier group captures, so a
crossing has about 2 ns of hold margin less the skew between the two trees, and 8 ns of
setup to the earlier group's next pulse. Hold repair of shift paths therefore never competes
with functional setup at a crossing.

**Port budgets.** Requests, ``rst_n`` and ``clk_axi_en`` arrive 640 ps into the cycle,
results 530 ps, and operands, ``replay``, ``mask_replay`` and ``ready`` must leave 590 ps
before the next edge. AXI4-Lite ports have 940 ps on ``axi_clk``. Scan ports get 25% of their
clock's period.

1.0 GHz speed grade
-------------------

The design also comes as a 1.0 GHz speed grade (``prf_slice_1ghz``, ``prf_top_1ghz``). It
is the same pipeline, the release RTL with ECO 1's patch as in release 1.2, timed at a core
clock of 1.000 ns, and needs no RTL change of its own. Every latency is counted in cycles and stays as above. A
request still reaches its operand in six cycles (6 ns), a result reaches a dependent
operand in three, the tag still leads its data by one cycle, BIST still takes about 1,300
cycles, and ``rst_n`` must still be low for 16 core cycles.

The AXI clock gate still passes one core pulse in two, so the AXI domain runs at 500 MHz
(2.000 ns), and ``clk_axi_en`` alternates as before. 425 MHz is not a whole fraction of
1.0 GHz and cannot be kept. The AXI ports get 800 ps, 40% of the AXI cycle as at 850 MHz,
and the core ports keep their budgets in picoseconds, so the shorter cycle comes out of
the block's own share. The broadcast to slice 3 still takes about 330 ps, which leaves
slice 3 about 635 ps for its own path. Shift, with the tester at 500 MHz, is unchanged.

The grade keeps the outline, pins, floorplan and power grid. Its SRAMs are estimated at
1.412 mW (64x64) and 2.118 mW (128x64), the full-rate figures scaled by 1000/850. The
timing constraints, the physical design derivations and the integration notes each give
the grade a section of its own.

Spare cells
-----------

The 1.0 GHz grade's layout holds spare cells for metal-only changes: clusters of 18
cells (inverters, NAND2, NOR2, AOI22, OAI22, XOR2, AO22, two buffers, two scan flops and
their tie cells) spread so that every cell site is within 20 um of a cluster in a slice,
25 um in the top region and 35 um in the top's channels and port strips, whose clusters
have no flops. A slice has 17 clusters and the top 25. Every spare input is tied low or
high through its cluster's own tie cell, and every output but a flop's is open. The spares
therefore carry no function, and the ports, registers and cycle behaviour above are those
of the grade without them. A spare flop holds 0 after its first clock with ``scan_en``
low, and in shift it is one more cell of its chain, so the chains of the grade are longer
than release 1.2's (739 to 741 flops). A spare takes on a function only when a later
change wires it into the logic, and that change then comes with its own specification.
Release 1.2 has no spare cells.

Held write-back stages
----------------------

The 1.0 GHz grade's second slice base (``prf_slice_1ghz_base2``) keeps the function of
release 2.2 at every port of the slice and of the top, and draws less in its write-back
stages. Stages 1 and 2 of each bus stay registers: stage 2 is the SRAM write source and a
bypass input. Stages 3 to D no longer move. Each bus keeps D-2 entries (two for D = 4), and
in every cycle the entry after the newest takes stage 2 through its own clock gate, while
a pointer moves instead of the data. Stage k (k >= 3) is the entry written k-3 cycles
before the newest, so for D = 4 stage 3 is the entry that the pointer names and stage 4 the
other.

==================  ============================================================================
Register            Behaviour
==================  ============================================================================
``stage[b][1]``     takes ``wb_data<b>`` every cycle, as before
``stage[b][2]``     takes stage 1 every cycle; SRAM write source and crossbar input
``entry[b][e]``     takes stage 2 when ``e`` is the pointer's next value, or in every cycle of
                    shift (the gate's test enable is ``scan_en``)
``newest``          binary pointer to the newest entry, stepping by one each cycle; every code
                    is legal, and it returns to entry 0 while the slice's registered reset is
                    low, only so that four-state simulation starts from a known code
==================  ============================================================================

The crossbar keeps its ten inputs in the order of the select codes: the four read ports,
then for each bus stage 2 and its entries. A registered operand select still names a
stage. Before the crossbar each operand's select is converted once (not per bit): a code
that names stage k >= 3 of a bus becomes the code of that bus's entry ``newest - (k - 3)``,
and every other code passes unchanged, codes past the last input still giving zero. The
bypass depth, the latencies and every cycle at every port are unchanged.

Neither stages nor entries are reset. After a reset, and after a scan load, stage 3 and
stage 4 of the held slice agree with the released slice's once D cycles have passed since the
first cycle with the slice's ``rst_n`` pin high, or with ``scan_en`` low after a scan load.
The top never selects a stage that no write-back has filled since its reset.
In capture the gates clock the entry that the pointer names, as in function, and in shift
every entry.

Verification
------------

The grant, replay and bypass rules are the contract with the scheduler, so they were
model-checked in Murphi before the arbiter and bypass RTL were written. ``make model`` runs
both models with Rumur (Debian package ``rumur``), compiled with ``-O2 -mcx16``, outside CI. Every idle field is undefined, so states differ only where the design does. Each
run has five minutes. The testbench is self-checking against a reference model written from
this specification, and one of its runs is the sustained workload.

**Protocol model** (``murphi/prf_protocol.m``). Three request slots, two banks of three rows,
ages 0 and 1, the two banks' tie orders, and a BIST sequencer. Each slot belongs to one
operation of the scheduler, and between a replayed request's issues other scheduler traffic
may put one request a cycle, of any tag and age, into its slot, except a request of its bank
at the top age once it waits there at the top age (the bound's condition). A
free operation may issue a request with any tag and an age below the top age. A replay
arrives at R+2, and the operation issues the request again in the next cycle, one age step
older. A reply that the scheduler does not expect, or a valid request that gets no reply at
R+2, is an error. The model checks that every valid request gets exactly one answer at R+2,
equal tags get equal answers, each bank grants at most two groups and exactly
min(2, groups) when not refusing, a granted group is older than every replayed group of its
bank (the rule written per tag, apart from the ranking that makes the grants), the older
granted group reads copy 0, nothing is granted while BIST is busy, and no
request of an operation is replayed by arbitration more than twice, replays in refusal
cycles not counted. It leaves out write-backs, the mask path, FORCE_REPLAY (which refuses
through the same path as BIST), ``ready`` and resets, and slots 3 to 5.

**Pipeline model** (``murphi/prf_pipeline.m``). Two banks of two rows, both write-back buses,
two operand lanes, data of one bit, and every register of the read and write pipelines cycle
by cycle: request, grant and address registers, the SRAMs of both copies with their outputs
and read data registers, the top's tag stages and write broadcast, the data stages, the
selects and the crossbar. Lane 0 is the older request, and the two lanes take copies as the
grant rule gives them. A read and a write of one row at the same edge leave the SRAM output
unknown, and an unknown value that reaches an operand fails. A reference takes every
accepted write-back in its data cycle, by the interface rules (bus 0 wins a bank, nothing is
taken while BIST is busy), apart from the design's own decode. The model checks that the
crossbar takes the latest value whose data arrived by R+3 (data), that each accepted
write-back is written exactly once, at its own address, and a dropped one never (ownership),
that both copies agree and the SRAM holds the latest value of every register not still
waiting in a stage before the write (order), and that no functional access meets the march.
The plan states no stall, so deadlock freedom reduces to every state having a next cycle,
which Rumur's deadlock check confirms. It leaves out ages and arbitration (model above), four
of the six operands, 62 of the 64 rows, data width, the mask path (the same pipeline with one
bus), the memory bypass of test mode, the shift enables, resets, ``ready``, counters and
ERROR, and the per-slice copies of the broadcast (one slice stands for all). The march is
two cycles: the first makes every SRAM cell unknown and the second leaves zeros.

One run of ``make model THREADS=4`` (Rumur 2025.02.02, on this machine while other jobs ran)
gave:

======================  =============================================  ============  =======
Run                     Size                                           States        Time
======================  =============================================  ============  =======
``protocol``            4 slots, 3 rows per bank, ages 0 to 2, BIST    9,955,382     174 s
``pipeline_d3``         D = 3, 2 reads and 2 write-backs in flight     9,461,809     85 s
``pipeline_d3_bist``    D = 3, 1 read, 2 write-backs, BIST             1,409,620     13 s
``pipeline_d3_writes``  D = 3, 1 read, 3 write-backs                   5,264,437     51 s
``pipeline_d4``         D = 4, 2 reads, 2 write-backs                  17,981,449    186 s
``pipeline_d4_bist``    D = 4, 1 read, 2 write-backs, BIST             2,799,840     30 s
``pipeline_d4_writes``  D = 4, 1 read, 3 write-backs                   13,900,485    149 s
======================  =============================================  ============  =======

None found an error. With BIST, two reads and two write-backs the pipeline model passed at
D = 3 (26,125,116 states in 188 s, a run outside ``make model``) but ran past five minutes at
D = 4, so ``make model`` checks BIST with one read at both depths. Each model was seen to fail
on wrong rules, in scratch copies:

=======================================================  ==========  ==========================================
Wrong rule                                               Model       Failed check
=======================================================  ==========  ==========================================
three groups granted per bank                            protocol    more than two groups in one bank
group takes its lowest member index                      protocol    older group not on copy 0
grants while BIST is busy                                protocol    grant while BIST is busy
fixed index tie (scheduler on one bank at a time)         protocol    replayed beyond the bound
replay bound of 0                                        protocol    replayed beyond the bound
select takes the oldest matching stage                   pipeline    operand not the latest value
select ignores stage D                                   pipeline    operand not the latest value
SRAM written at W+D-1 from stage D-1                     pipeline    operand not the latest value
SRAM written at W+D-2 from stage D-1                     pipeline    SRAM written from an empty stage
bus 1 wins a bank conflict                               pipeline    SRAM contents
write-backs accepted while BIST is busy                  pipeline    SRAM contents
march one edge early (D = 3, and D = 4)                  pipeline    functional read (write) during the march
=======================================================  ==========  ==========================================

**What the models found.** The first protocol model counted every replay outside BIST
against a bound, and it failed on the fixed index tie of the first grant rule. During a BIST
the refused requests of all slots age alike and reach the top age, and after it the tie goes
against the highest slot again. A short BIST after each such grant replays that slot every
time, and refusal by FORCE_REPLAY does the same. This led to the tie order (Grant and
replay). The protocol model now holds both banks' tie orders and counts every replay by
arbitration of an operation's own requests across refusals, since a refusal neither moves an
order nor lowers an age. At the model's size the bound is two: once at age 0 and once at the
top age 1, where at most two slots are ahead of a request and a loss sends both behind it.
The model passes with it (1,395,532 states, 121 s at four threads), and it fails with the
bound one lower (106,462 states), so the bound is reached. Copies fail as they should: with
one order moved by every grant, where a request of the other bank granted in the waiting
slot sends it back (146,102 states); with the condition dropped, where a request of the same
bank at the top age does (1,027,582 states); and with the fixed index tie (184,772 states).
The single-order copy passes once the other traffic is taken out, which is why the earlier
model, with one operation to a slot, did not see it. To finish within the five minutes the
model has three slots, not four, and one age below the top. With three slots one loss at
the top age takes the slots ahead from two to none, so the design's path from five to three
to one is not exercised, and the other traffic is one request a cycle whose own replays are
not followed. The pipeline model found no fault in the plan. It fixed the drain before the march at
its minimum (above), and it shows that the SRAM must be written from stage D-2, which holds
the data of W during W+D-2, and not from stage D-1.

**What we had to decide.** The scheduler's reissue rule: a replayed request is issued again
with a larger age than before, up to the top age, and a request issued for the first time
carries less than the top age. Without it no register file rule can promise progress. The
copy of each lane when both lanes read one bank follows the grant rule with lane 0 older.
The SRAM output at a same-edge read and write is unknown, not the old or new value. A
dropped write-back still drives its data, so a select that took it would be seen. Refusal is
decided in R+1 and a write-back's fate in W-1, as in the RTL.

**Testbench cases from the models.** Each counterexample becomes a case of the testbench run
``test=protocol`` (tags as 7-bit values, bank = tag[0]), and ``model_bist_edges`` a part of
``test=bist``. A case whose replays depend on a bank's tie order first grants one request of
that bank alone at age 15 in each slot, slot 0 first, in the six cycles before its cycle 0,
which leaves that order at 0 to 5 whatever the cases before it did. Each was seen to fail on the design fault it aims at, in a
scratch copy of the RTL:

============================  ==================================================  ===========================
Case                          Stimulus                                            Expected
============================  ==================================================  ===========================
``model_top_age_tie``         requests 1, 3 and 5 in one cycle, tags 2, 4, 6,     request 5 replayed
                              all age 15
``model_second_tie``          cycle 0: requests 0 to 3 with tags 3, 1, 5, 5, age  requests 2 and 3 replayed
                              15; cycle 3: tags 1, 3, 5, 5, age 15                in cycle 2, request 1 in
                                                                                  cycle 5
``model_second_tie_below_``   the same at ages 0 and 1, with a request of bank 0  requests 2 and 3 replayed
``top``                       at 15 in cycle 0                                    in cycles 2 and 5
``model_tie_other_bank_``     cycle 0: two requests of bank 1 at 15 in slots 0    requests 2 and 3 replayed
``grant``                     and 1; cycle 3: six tags of bank 0 at 15            in cycle 5
``model_three_groups``        requests 0 (tag 3, age 0), 1 (3, 1), 2 (5, 0),      request 3 replayed
                              3 (1, 0)
``model_copy_order``          requests 0 (tag 3, age 0), 1 (5, 1), 2 (3, 0),      all granted; port 2 of each
                              3 (3, 1)                                            slice reads row 2, port 3
                                                                                  row 1 (at the slice's
                                                                                  ``rd_addr``)
``model_data_at_r1``          read of tag 3 in cycle 0, write-back tag 3 on bus   operand has the new data
                              0 in cycle 0 (data in R+1)                          (SRAM for D = 3, stage 4
                                                                                  for D = 4)
``model_write_at_read_edge``  read of tag 2 in cycle 0, write-back tag 2 in       operand has the new data
                              cycle 1 (data in R+2)                               from stage 3
``model_youngest_stage``      read of tag 3 in cycle 0, write-backs of tag 3 on   operand has the data of
                              bus 0 in cycles 1 and 2                             cycle 3
``model_same_tag_two_buses``  read of tag 3 in cycle 0, write-backs of tag 3 on   operand and register hold
                              both buses in cycle 0                               bus 0's data
``model_bist_edges``          (run ``test=bist``) a request in the last cycle     the request's operand is
                              before BUSY, write-back tags in the last cycle      right, the write-back is
                              before BUSY and in the first cycle of BUSY          written before the march,
                                                                                  the later one dropped and
                                                                                  counted
============================  ==================================================  ===========================

What was not run: the models cover the protocol and pipeline rules only. Their results say
nothing about the RTL, which the testbench and the equivalence and sign-off checks cover.

**Testbench runs.** The testbench (``prf_tb``) is run from the project's root with
``+test=NAME +seed=N``. Sign-off and ``make tb-run`` run the same twelve runs:

=====================  ==========================================================================
Run                    What it checks
=====================  ==========================================================================
``workload``           six operands and two write-backs in every cycle, read and bypass latency,
                       AXI reads in the background
``random`` (seeds 1,   requests over small pools of tags with bank conflicts, equal tags and ages,
2)                     write-back conflicts, FORCE_REPLAY toggled, AXI reads and writes, then
                       requests held in their slots until granted, issued again older or at 15
``directed``           the scheduler's reissue loops at age 15 from the reset's tie orders, with and
                       without other requests in the waiting slots, reads of one tag around its
                       write-backs at every offset, ties of the grant rule in set tie orders, below
                       15, across banks and after a refused cycle, write-back conflicts in both banks
``reset`` (seeds 1,    core and AXI resets at both AXI phases and their minimum lengths, in
2)                     mid-traffic and in every cycle of a transfer
``axi``                register map, access rules, write effects against events at their edges,
                       channel orders and backpressure
``bist``               BIST started in mid-traffic, START while busy, traffic on the edges of START
``mask``               mask operand timing, the mask bypass, FORCE_REPLAY, random mask traffic
``protocol``           the model cases above and the other cases of ``tests/cases``
``capture``            memory bypass of the slices' banks, then two scan shifts and the return to
                       functional operation
``capture_mask``       mask operands in capture mode, case by case and under random traffic
=====================  ==========================================================================

**Replay bound.** The reference model keeps both tie orders and moves them after every
cycle R+1 without a refusal. Where the testbench leaves the refusal open, a replay of every
valid request counts as one, since arbitration always grants some request. The pins do not
tell one request from another, so in every run the model counts the replays by arbitration
at age 15 per slot and bank since that slot's last grant at 15 in the bank, and a third fails
the run. Under the bound's condition these are the replays of the one request that waits
there. The run ``directed`` plays the scheduler's loops for 48 rounds each and requires every
request to be granted within 17 replays, at most 2 of them at 15:

- six requests of bank 0 (tags 0 to 10) every third cycle, a replayed request issued again
  at 15 and a granted slot given a new request at age 0;
- five requests of bank 0 in slots 0 to 3 and 5 in cycle 3k and a new request alone in slot
  5 in 3k+1, of bank 1 (tag 1) and, in a second loop, of bank 0 (tag 12);
- the same in bank 1, with a new request of bank 0 (tag 20, age 3) in slot 0 in 3k+2;
- every slot used by bank 0 in 3k (new requests at 0) and by bank 1 in 3k+1 (new requests
  at 13), a replayed request issued again at 15, one age step older, or either by a fixed
  draw.

The run ``random`` ends with 800 cycles of requests held in their slots until granted. On
the mended RTL no request of these loops is replayed more than six times or more than twice
at 15. On the RTL with one order moved by every grant, request 5 (tag 10) of the
second loop is replayed in every round, the drawn loop replays tag 5 four times at 15, and
every run but ``workload`` fails on the model's count.

**Return from a scan shift.** The run ``capture`` shifts for 3 and then 7 whole rounds in
mid-traffic, changing the scan inputs once a round after slice 3's pulse, and ends each
shift with one capture cycle. The tester then brings ``scan_en`` and ``test_mode`` low and
holds both resets for exactly 16 core cycles and 2 AXI cycles, once at each AXI phase. Before
the first shift BIST is busy and FORCE_REPLAY is set, and before the second the counters,
ERROR.WB_CONFLICT and CONFIG (0) are away from their reset values. ``ready`` is checked from
A+1 of the falling ``rst_n``. A write-back on each bus, three requests, both mask requests and
a mask write-back go in the first cycle of ``ready``, and the first AXI transfer must read
CONFIG as 0x1, followed by STATUS, ERROR, CNT_CONFLICT and BIST_STATUS at their reset values.
The reference model drops everything in flight at the shift and holds every register, CONFIG
and the core registers undefined until they are written or reset. The RTL has no stitched
chains, so in simulation the shift only staggers the clock pulses and holds the SRAM enables
low. The chains themselves are checked by the project's own shift simulation. These checks
were seen to fail on scratch copies: without the reset of FORCE_REPLAY (CONFIG read 0x3),
without the reset of the BIST state (STATUS read 0x3 after the return), and with the model's
shift left out (``replay`` of 111111 checked during the shift).

**Mask operands in capture mode.** The run ``capture_mask`` checks the rule of the
interface specification (Test mode) case by case and, through the reference model, under
random traffic: a mask operand whose tag was written with W from R+5-D to R+3 comes from a
bypass stage, as in func mode, and any other shows the mask write-back data pins of R+6-D.
The cases by hand are 32 mask requests, eight each with no write-back, another tag written
with W = R+6-D, the own tag written with W from R+6-D to R+3, and the own tag written with
W = R+5-D (from bypass stage D). Six more mask requests are granted in the three cycles
before a START and reach their read data registers while BIST is pending; they show the
pins of R+6-D as well, since the mask engine drives the write port only once its march runs.
``test_mode`` then falls before the march starts, since BIST's results have a meaning only in
func mode. In the run (seed 1) the model judged 138 operands from the read data registers,
136 from bypass stages and 6 with BIST pending, none wrong.

The first version of this rule in the interface specification had the bypass window from
R+6-D and the march's write value for a request whose R+4 falls while BIST is busy; the run
failed on the RTL in both cases (46 of 184 read data register operands and all six BIST
cases in one run). The RTL follows the specification's own bypass window (stage D holds
W = R+5-D, see Bypass window), and no granted mask request meets the march, so the
interface specification was corrected, not the RTL. Checks seen to fail: with the pins of
R+5-D expected in place of R+6-D, and with the mask's memory bypass removed from the RTL, in
scratch copies. With ``test_mode`` left high through the march, BIST_STATUS read 0x0F1 in
the polls after the slices' marches had ended (every slice failed), since each engine
compares the memory bypass data.

**Replay count.** Release 1.2 counts in CNT_REPLAY only the requests that lost
arbitration (interface specification, Counters and errors), and its bench, a patch of this
one for the patched sources (ECO 1, ``eco/prf_top_eco1.tb.patch``), checks that in the run
``replay_count``. The ``axi`` run ends with the same checks, since sign-off's bench holds
twelve runs. The run drives 0 to 4 losing requests a cycle, two older groups in one bank
winning and the losers separate tags or one group, and judges every cycle's ``replay`` and
every read of CNT_REPLAY against counts worked out in the bench as well as against the
reference model. Around a write handshaked at H it checks FORCE_REPLAY set (the losers of
R = H-1 counted, those of R = H refused) and cleared (R = H-1 refused, R = H counted),
CNT_EN turned off (R = H-3 is the last cycle counted) and on (R = H-2 the first) and a clear
of CNT_REPLAY, which wins over the count of R = H-2. A BIST run in traffic counts the losers
of R = H and refuses those from H+1 on until BUSY falls. In the run (seed 1) 904 losers were
arbitrated and 431 refused over 592 cycles, with 85 reads of CNT_REPLAY. On the release 1.1
RTL, which counts refused requests too, the run fails with 16 errors (run record ECO 1).
The bench learns the end of BUSY only from its polls of BIST_STATUS, six cycles apart, so
for the requests of those cycles the model takes either outcome and the bench checks that
``replay`` switches once and that the count matches.

**Fault run.** Sign-off's bench may not reach inside the design, and its runs are repeated
on the netlists, which have no SRAM arrays or counter registers by these names. The fault
bench ``prf_tb_faults`` therefore stands apart from it. It instantiates the testbench, writes
its faults into the array of one SRAM model 50 ps after every falling edge, and forces a
counter over one rising edge. ``make tb-faults`` runs it with ``prf_tb_faults`` as the top
over the bench's files and ``tb/prf_tb_faults.sv``, ``+test=faults`` (about 13,600 cycles),
in the simulator; sign-off and ``make tb-run`` don't run it. Each failing BIST must read exactly:

====================================================================  ===========  ========
Fault                                                                 BIST_STATUS  STATUS
====================================================================  ===========  ========
stuck-at 1, slice 0 bank 1 copy 0 high half, row 37 bit 21            0x016        0xD
stuck-at 0, mask copy 1, row 100 bit 40                               0x106        0xD
stuck-at 0 in slice 0 (bank 0 copy 1 low half, row 0 bit 63) and      0x116        0xD
stuck-at 1 in mask copy 0 (row 127 bit 0)
rising write of row 60 sets row 2, bit 5, slice 0 bank 0 copy 1 high  0x016        0xD
half
rising write of row 120 sets row 7, bit 33, mask copy 0               0x106        0xD
====================================================================  ===========  ========

The results hold until the next START, which clears them (BIST_STATUS reads 0x001 right
after it), or until a core reset, and a clean run (0x002) follows each fault. The coupling
fault is found by the descending element down (r0, w1) alone. March C- writes 1 only in up
(r0, w1) and down (r0, w1). Going up, the victim row is visited first and already holds 1 when
the aggressor's rising write sets it. Going down, the aggressor is written first and the
victim's r0 reads 1. The counters are loaded near their top and then count: CNT_CONFLICT from
0x03FF_FFFE to 0x0400_0001 and from 0xFFFF_FFFD to 0xFFFF_FFFF, where it stays, CNT_REPLAY by
four replays from 0x7FFF_FFFC to 0x8000_0000 and from 0xFFFF_FFFD to 0xFFFF_FFFF,
CNT_WB_CONFLICT from 0x0FFF_FFFF to 0x1000_0000 and held at 0xFFFF_FFFF, and CNT_WB_DROP by
three drops from 0x01FF_FFFE to 0x0200_0001 and from 0xFFFF_FFFE to 0xFFFF_FFFF.

The bench of ECO 1 also takes CNT_REPLAY from 0xFFFF_FFFD by three lost arbitrations in
one cycle to 0xFFFF_FFFF, where it stays, and leaves it unchanged near its top for requests
that FORCE_REPLAY or BIST refuse.

While BUSY is high, every poll of BIST_STATUS is judged too: 0x001 before H+655 and, where a
slice fails, its unit bit from H+655 (0x011), as the interface specification gives (BIST).
For the first slice fault BIST_STATUS is polled back to back, one read every six cycles, so
that the unit bit's first cycle is checked to within one read; in the run 125 such reads
fell before H+655 and 114 after. The first version of this specification collected the
failing units only when all five engines were done, and the run failed on the RTL there
(the unit bit of slice 0 read 1 from the end of the slices' marches, 15 reads). The RTL
keeps the result of each engine as it finishes, which tells software of a failing slice
640 cycles early and changes nothing once BUSY has fallen, so the specification was
corrected to the RTL. Each check was seen to fail in scratch copies:

==========================================================  ============================================
Change                                                      Failed check
==========================================================  ============================================
clean result expected with the stuck bit in slice 0         BIST_STATUS 0x016 where 0x002 was expected
slice 0's bit expected for the mask fault                   BIST_STATUS 0x106 where 0x116 was expected
descending elements of the slice engine cut to one row      coupling fault in slice 0 passes (0x002)
(``last_row`` held at 1, or ``descending`` held at 0)
descending elements of the mask engine cut to one row       coupling fault in mask copy 0 passes
slice engine's compare enable, or slice 0's fail arrival     stuck bit in slice 0 passes
register, held at 0
slice engine reading only in its last element               stuck-at 0 in slice 0 passes (0x106)
counter bit 26 held at 0                                    CNT_CONFLICT 0x0000_0001, not 0x0400_0001
counter wrapping instead of saturating                      CNT_CONFLICT 0x0000_0002, not 0xFFFF_FFFF
unit bit expected from H+661 (bench, not RTL, changed)      BIST_STATUS 0x011 where 0x001 was expected
==========================================================  ============================================

**Mutants that survive.** Sign-off's mutant check (``--only mutants``) over the twelve runs
above, with ``capture_mask`` and the longer ``capture``, gives the same figures as release
1.0's draw, since the new runs reach no survivor (the run record Surviving mutants and the
fault bench):

===========  =======  =====================  =====================  ==========================
Level        Draw     Release 1.0            Twelve runs            With the fault bench
===========  =======  =====================  =====================  ==========================
prf_top      all      27 of 30 (90%)         27 of 30 (90%)         29 of 30
prf_top      control  18 of 20 (90%)         18 of 20 (90%)         20 of 20
prf_slice    all      29 of 30 (96.7%)       29 of 30 (96.7%)       30 of 30
prf_slice    control  14 of 20 (70%)         14 of 20 (70%)         18 of 20
===========  =======  =====================  =====================  ==========================

The draw at ``prf_top`` includes the tie order's update condition twice, and the runs
``directed`` and ``protocol`` catch both. The last column counts the survivors that the
fault run catches as well; it is the
project's own figure, not sign-off's, since sign-off's bench may not reach inside the design.
``make tb-faults-mutants`` applies each survivor that the fault run catches, kept as a patch
in ``tests/mutants``, to a copy of the RTL, and requires the fault run to end on BENCH FAIL.
A patch changes the module, so the top's slice mutants, which sign-off draws in ``u_slice0``
alone, change every slice there; the faults are planted in slice 0, where both act alike.
With the patch of slice 96 (``tests/cases``), which the fault run does not catch, the target
fails as it must.

=======  ====================================================  ==================================
Mutant   Change                                                Caught by the fault run, or why
                                                               no port or register shows it
=======  ====================================================  ==================================
top 2    read enable of port 2 of slice 2 high in reset        not caught: SRAM reads while the
                                                               core is in reset, which no output
                                                               uses
top 3    slice 0's fail arrival register held at 0             caught: stuck bits in slice 0 pass
top 15   bit 26 of CNT_CONFLICT held at 0                      caught: CNT_CONFLICT 0x0000_0001
                                                               after the carry into bit 26
top 98,  slice 0's descending elements cut to row 63           caught: the slice's unit bit shows
102      (``row == 0`` inverted, ``descending`` held at 0)     before H+655
slice    slice engine's ``done`` inverted, or set at START     caught: the unit bit shows at the
23, 99                                                         stuck bit's first read, before
                                                               H+655
slice    ``done`` high out of reset                            not caught: START clears it before
96                                                             the top reads it
slice    ``write_phase`` inverted when the march finishes      not caught: the next START clears
110                                                            it, and it is unused while idle
slice    compare enable held at 0                              caught: stuck bits in slice 0 pass
92
slice    descending elements cut to row 63                     caught: unit bit before H+655
97
slice    reads only in the last element                        caught: a stuck bit in slice 0 is
98                                                             missed
=======  ====================================================  ==================================

**Not checked by the testbench.** ``scan_out``, because the RTL's chains are stitched only
in the netlist, and the faults and counter loads of the fault run in sign-off's checks.
