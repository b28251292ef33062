Svir-PRF interface
==================

This is what the scheduler, the execution lanes, the AXI4-Lite master and the tester see at
the pins of ``prf_top``, and what each slice sees at its own pins. Every rule that the
testbench checks is given here once. Cycles are core cycles (1.176 ns) and are named after
the edge that begins them. Element i of a flat bus of W-bit elements is bits W*i+W-1 to W*i.

Top ports
---------

Budgets are the delay outside the block: an input arrives that long after the clock edge,
and an output must be valid that long before the next edge. Every input is driven by a
BUFx4_ASAP7_75t_L and every output drives 5 fF.

=====================  =====  ====  =====================  ===========  =======  ================================================
Port                   Width  Dir   Edge                   Clock        Budget   Meaning
=====================  =====  ====  =====================  ===========  =======  ================================================
``clk``                1      in    north                                        core clock; the tester's clock in shift
``rst_n``              1      in    north                  core_clk     640 ps   core reset, synchronous, active low
``axi_rst_n``          1      in    north                  axi_clk      940 ps   AXI reset, synchronous, active low
``clk_axi_en``         1      in    north                  core_clk     640 ps   high in the core cycle before each AXI edge
``ready``              1      out   north                  core_clk     590 ps   requests and write-backs are accepted
``req_valid``          6      in    north                  core_clk     640 ps   request i valid
``req_tag``            42     in    north                  core_clk     640 ps   request i tag, bits 7i+6 to 7i
``req_age``            24     in    north                  core_clk     640 ps   request i age, bits 4i+3 to 4i; larger is older
``replay``             6      out   north                  core_clk     590 ps   request i of cycle R was not granted (in R+2)
``mask_req_valid``     2      in    north                  core_clk     640 ps   mask request i valid
``mask_req_tag``       14     in    north                  core_clk     640 ps   mask request i tag
``mask_replay``        2      out   north                  core_clk     590 ps   mask request i of cycle R was refused (in R+2)
``wb_valid``           2      in    north                  core_clk     530 ps   write-back b valid, in W-1
``wb_tag``             14     in    north                  core_clk     530 ps   write-back b tag, in W-1
``wb_data0``,          512    in    west, 128 bits beside  core_clk     530 ps   write-back data of bus 0 and 1, in W
``wb_data1``                        each slice
``mask_wb_valid``      1      in    north                  core_clk     530 ps   mask write-back valid, in W-1
``mask_wb_tag``        7      in    north                  core_clk     530 ps   mask write-back tag, in W-1
``mask_wb_data``       64     in    west of the top        core_clk     530 ps   mask write-back data, in W
                                    region
``opnd_data0`` to      512    out   east, 128 bits beside  core_clk     590 ps   operand of request 0 to 5 of cycle R, in R+6
``opnd_data5``                      each slice
``mask_opnd_data0``,   64     out   east of the top        core_clk     590 ps   operand of mask request 0 and 1, in R+6
``mask_opnd_data1``                 region
``axi_*``              106    both  north                  axi_clk      940 ps   AXI4-Lite slave, 12-bit address, 32-bit
                                                                                 data, 4-bit write strobe
``test_mode``          1      in    north                                        capture or shift
``scan_en``            1      in    north                  test_clk     500 ps   shift
``scan_in``            15     in    north                  test_clk     500 ps   chain inputs (core_clk, 294 ps, in func and
                                                                                 capture)
``scan_out``           15     out   north                  test_clk     500 ps   chain outputs (as ``scan_in``)
=====================  =====  ====  =====================  ===========  =======  ================================================

In shift every other port is held, with a quarter of its group's 10 ns period as budget.
The AXI4-Lite signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata`` and ``axi_rresp``. ``axi_clk`` rises with every core edge that follows a
cycle with ``clk_axi_en`` high.

Slice ports
-----------

A slice's north-edge inputs come from the top's broadcast registers and are registered at
the slice's north edge on arrival. Its west inputs come straight from the top's pins and its
east outputs go straight to them. The budgets are the project's, derived in the timing
constraints from the top's budgets and the wire over three slices.

=====================  ===========  ====  ======  =========  ===========================================
Port                   Width        Dir   Edge    Budget     Meaning
=====================  ===========  ====  ======  =========  ===========================================
``clk``                1            in    north              core clock, or the slice's shift clock
``rst_n``              1            in    north   330 ps     from the slice's reset register in the top
``rd_en``              4            in    north   330 ps     read port p enabled, captured at the end of
                                                             R+2
``rd_addr``            24           in    north   330 ps     row of port p (bank p/2, copy p%2), bits
                                                             6p+5 to 6p
``wr_en``              2            in    north   330 ps     bank b written, registered by the end of
                                                             W+D-3
``wr_addr``            12           in    north   330 ps     row written in bank b
``wr_sel``             2            in    north   330 ps     bus (0 or 1) whose data bank b takes
``sel_opnd``           6 x SEL_W    in    north   330 ps     operand i select, captured at the end of R+4
``bist_start``         1            in    north   330 ps     from the top's sequencer; a rising edge
                                                             starts the march
``bist_done``,         1, 1         out   north   260 ps     engine done, engine failed (registered);
``bist_fail``                                                both hold until the next start
``scan_en``,           1, 1         in    north              shift, memory bypass (case analysis)
``test_mode``
``scan_in``,           4, 4         in,   north   294 ps     three full chains and one partial chain
``scan_out``                        out           (8.6 ns
                                                  shift)
``wb_data0``,          128, 128     in    west    580 ps     write-back data, into stage 1 at the end of W
``wb_data1``
``opnd_data0`` to      128 each     out   east    640 ps     operands, from the operand registers
``opnd_data5``
=====================  ===========  ====  ======  =========  ===========================================

A select code is 0 to 3 for read port 0 to 3, and 4 + b(D-1) + (k-2) for stage k (2 to D) of
bus b. SEL_W is 3 for D = 3 and 4 for D = 4. A read port reads both 64-bit halves of its
copy, 128 bits. An operand that selects a read port not enabled in its R+2 has no defined
value. The SRAM write of a bank takes the data of stage D-2 of the bus that ``wr_sel`` names
and writes both copies and both halves at the end of W+D-2. For D = 4 the top sends the
write one cycle later than for D = 3. A slice reset writes no SRAM row. A write already
registered may or may not complete. While ``scan_en`` is high every SRAM read and write
enable is held low, and while ``test_mode`` is high the read data registers take the data of
stage D-2 of the bus that ``wr_sel`` names, whether ``wr_en`` is high or not, instead of the
SRAM output.

Registers
---------

The registers are 32 bits wide at byte addresses. An address with addr[1:0] not zero, or one
above 0x024, gets SLVERR, reads 0 and writes nothing. A write to a read-only register gets
OKAY and changes nothing. Bits not listed read 0.

=======  ===================  ===============  ======  ===================================================
Address  Register             Access           Reset   Fields
=======  ===================  ===============  ======  ===================================================
0x000    ID                   RO               fixed   0x5052_46RR, bits 7 to 0 the revision RR (see below)
0x004    CONFIG               RW, byte 0 by    0x1     bit 0 CNT_EN, bit 1 FORCE_REPLAY; AXI domain,
                              ``wstrb[0]``             reset by ``axi_rst_n`` only
0x008    STATUS               RO               0x1     bit 0 READY, bit 1 BIST_BUSY, bit 2 BIST_DONE,
                                                       bit 3 BIST_FAIL
0x00C    ERROR                W1C, byte 0 by   0x0     bit 0 WB_CONFLICT, bit 1 WB_DROPPED; sticky
                              ``wstrb[0]``
0x010    CNT_REPLAY           RW, clear        0x0     vector requests that lost arbitration, each one
0x014    CNT_CONFLICT         RW, clear        0x0     cycles in which some bank had more than two tags
0x018    CNT_WB_CONFLICT      RW, clear        0x0     cycles with two write-backs to one bank
0x01C    CNT_WB_DROP          RW, clear        0x0     write-backs, vector and mask, dropped in BIST
0x020    BIST_CTRL            WO, reads 0      0x0     bit 0 START, by ``wstrb[0]``; ignored while busy
0x024    BIST_STATUS          RO               0x0     bit 0 BUSY, bit 1 DONE, bit 2 FAIL, bit 3
                                                       REFUSED (revision 0x02), bits 7 to 4 slice 0 to 3
                                                       failed, bit 8 mask SRAMs failed
=======  ===================  ===============  ======  ===================================================

CONFIG resets to CNT_EN = 1 and FORCE_REPLAY = 0. ERROR, the counters and the BIST state and
results are in the core domain and are cleared by the core reset. A counter is 32 bits,
saturates at 0xFFFF_FFFF, counts only while CNT_EN is 1, and is cleared by any write to it
with a ``wstrb`` bit set, whatever the data. A write of ERROR clears the bits written as 1.
STATUS.READY reads 1 whenever the port is open, because the port is closed while ``ready``
is low. BIST_STATUS.DONE, FAIL, REFUSED and the unit bits hold until the next START; while
BUSY is high a slice's unit bit can already read 1 (see BIST).

The revision tells the builds apart. Two of them are current, and software reads the ID to
learn whether BIST_STATUS.REFUSED exists:

========  ====================================================  ========================
Revision  Builds                                                BIST_STATUS bit 3
========  ====================================================  ========================
0x01      releases 1.0 to 1.2, the 1.0 GHz grade of releases    reads 0
          2.0 and 2.1, and release 2.2's 850 MHz top
0x02      release 2.2's 1.0 GHz grade (ECO 2)                   REFUSED
========  ====================================================  ========================

Requests and replay
-------------------

A request i is taken in cycle R when ``req_valid[i]`` and ``ready`` are both high in R. It is
granted or replayed by the grant rule: a group of equal tags takes the age and tie position
of its oldest member, each bank grants its two oldest groups, and every member of a granted
group is granted. Between equal ages the bank's tie order decides. Each bank keeps its own
order of the six request slots, 0 to 5 after a core reset. At the end of every cycle R+1
without a refusal, every slot that was granted a request of the bank at age 15 in that cycle
moves behind all the others in the bank's order, and such slots keep their order among
themselves. Grants below 15 and grants in the other bank leave the order as it is. ``replay[i]`` in R+2 is 1 exactly when
request i was taken in R and not granted, and 0 for a request not valid in R. A request
issued while ``ready`` is low is ignored, and ``replay`` two cycles later carries no meaning
for it.

Every request taken in R is refused (replayed) when BIST is busy or FORCE_REPLAY is in force
in its cycle R+1. A replayed request must be issued again by the scheduler, and the register
file keeps no state for it. Progress rests on the ages: a request issued again must carry a
larger age than before, or 15, and a request issued for the first time must carry less
than 15.

A request that is issued again in the same slot until it is granted gets its grant after at
most 17 replays by arbitration, at most 2 of them at age 15, on one condition: from its first
issue at 15 to its grant, no other request of its bank is issued at age 15 in its slot.
Replays in cycles with a refusal are not counted. Between its issues the slot may carry any
other request of the other bank, and any request of its own bank below 15. A request at 15
that loses has two slots ahead of it in its bank's order, both granted at 15, and both move
behind it. Its own slot moves in that order only by a grant at 15 in the bank, which the
condition leaves to the request itself, so the slots ahead of it fall by two at each loss
from at most five.

Operands
--------

The operand of request i taken in R is on ``opnd_data<i>`` in R+6, all 512 bits. It is the
latest value of its tag whose data arrived in or before R+3, by the write-back rules below.
For a replayed or invalid request the lane carries no defined value. A register that has not
been written since the last core reset has no defined value, and after BIST every register
reads 0 until written.

Write-backs
-----------

A write-back on bus b is taken when ``wb_valid[b]`` and ``ready`` are high in its tag cycle
W-1, ``wb_tag[b]`` names the register, and the data follows on ``wb_data<b>`` in W. It is
dropped, neither written nor bypassed, when BIST is busy in W-1 (counted in CNT_WB_DROP,
ERROR.WB_DROPPED), and on bus 1 when bus 0 also writes the same bank in that cycle
(CNT_WB_CONFLICT, ERROR.WB_CONFLICT). A read sees every write-back taken and not dropped
whose data cycle W is R+3 or earlier, and the latest W wins. A write-back tag issued while
``ready`` is low is ignored.

Where requests meet
-------------------

=====================================================  ===============================================
Case                                                   Outcome
=====================================================  ===============================================
Equal tags among the requests of one cycle             one group; all granted or all replayed; each
                                                       gets the operand
Equal ages of different groups                         the group whose oldest member comes first
                                                       in the bank's tie order is older; the order
                                                       moves only on grants at age 15 (Requests
                                                       and replay)
More than two tags in one bank                         the two oldest groups granted, the rest
                                                       replayed; CNT_CONFLICT counts the cycle once
Six requests, at most two tags per bank                all granted
Two write-backs to one bank in one cycle (one tag      bus 0 written and bypassed; bus 1 dropped and
included)                                              counted
Write-backs of one tag in different cycles             the later data cycle wins
Read in R of a tag whose data arrives in W             W <= R+3: new value. W >= R+4 (tag in R+3 or
                                                       later): previous value
Read and write of one register in the same cycle       both tag cycles in R: W = R+1, new value
                                                       (D = 3 from the SRAM, D = 4 from stage 4)
Read and write of one SRAM row at one edge             never observed: that write-back is in a bypass
                                                       stage when the crossbar runs
Requests while ``ready`` is low                        ignored; ``replay`` has no meaning for them
Mask requests during BIST or FORCE_REPLAY              ``mask_replay`` in R+2
BIST started during traffic                            see the BIST rules below
AXI access during either reset                         not accepted, and the ready outputs are low.
                                                       ``axi_rst_n`` also takes ``axi_bvalid`` and
                                                       ``axi_rvalid`` low. A response already valid
                                                       when ``rst_n`` falls completes.
=====================================================  ===============================================

The data cycle of a read's own tag decides, not the order of issue. For D = 3 the sources
are: W <= R+1 from the SRAM, W = R+2 from stage 3, W = R+3 from stage 2. For D = 4: W <= R
from the SRAM, W = R+1 from stage 4, W = R+2 from stage 3, W = R+3 from stage 2.

Mask path
---------

Mask request i is taken in R when ``mask_req_valid[i]`` and ``ready`` are high, reads copy i
with the whole tag as its address, and is always granted unless BIST is busy or FORCE_REPLAY
is in force in R+1, in which case ``mask_replay[i]`` is 1 in R+2. Its operand is on
``mask_opnd_data<i>`` in R+6 by the same rule as the vector operands. A mask write-back
(tag and valid in W-1, data in W) is taken when ``ready`` is high and dropped when BIST is
busy in W-1. There is only one mask bus, so mask write-backs never conflict.

AXI4-Lite
---------

The slave takes a write when ``axi_awvalid`` and ``axi_wvalid`` are both high. It raises
``axi_awready`` and ``axi_wready`` together one AXI cycle after it sees both valids, the
handshake completes at that edge (H below), and ``axi_bvalid`` rises at H and holds until
``axi_bready``. A read is taken one AXI cycle after ``axi_arvalid``, its data is sampled at
the handshake edge, and ``axi_rvalid`` rises then and holds until ``axi_rready``. Each
channel has one transfer in flight, and reads and writes run independently. A channel's next
transfer is handshaked at the second AXI edge after its response handshake at the earliest.
A read and a write handshaked at the same edge read the value before the write.

A write acts at these edges:

==================================  ===========================================================
Write                               Effect
==================================  ===========================================================
CONFIG                              AXI copy at H, read back from H on; the core uses the new
                                    CNT_EN and FORCE_REPLAY from cycle H+1, so FORCE_REPLAY
                                    refuses requests whose cycle R begins at H or later
ERROR (write one to clear)          bits cleared at edge H+2; an error set at the same edge wins
counter (any ``wstrb`` bit)         cleared at edge H+2; the clear wins over a count at that edge
BIST_CTRL.START (idle)              BUSY from cycle H+2 (see BIST)
==================================  ===========================================================

A read handshaked at H+4 or later sees every effect of a write handshaked at H. A master that
waits for the write response before its read always does.

Counters and errors
-------------------

An event is added at a fixed edge after it, and only if CNT_EN (the core's copy) is 1 in the
cycle before that edge:

=================  ======================================================  ===================
Counter            Event                                                   Added at the end of
=================  ======================================================  ===================
CNT_REPLAY         each request of cycle R not granted and not refused     R+3
CNT_CONFLICT       a cycle R with more than two distinct tags in a bank    R+2
CNT_WB_CONFLICT    a tag cycle W-1 with two write-backs to one bank        W
CNT_WB_DROP        each write-back, vector or mask, dropped in W-1         W+1
=================  ======================================================  ===================

ERROR.WB_CONFLICT and ERROR.WB_DROPPED are set at the end of W for a write-back whose tag
cycle is W-1. While BIST is busy, two write-backs to one bank count as two drops and also as
a conflict. Bank conflicts of requests are counted whether or not the requests are refused.

CNT_REPLAY counts the requests that lost arbitration to two older groups in their bank. A
request taken in R is counted when the grant rule does not grant it and it is not refused,
refusal being BIST busy or FORCE_REPLAY in force in its cycle R+1 (see Requests and replay).
With FORCE_REPLAY set, or while BIST is busy, every request is replayed and CNT_REPLAY stays
where it was. Only the cycle R+1 decides:

- A CONFIG write handshaked at H gives the core the new FORCE_REPLAY from cycle H+1. Setting
  it, a request of R = H-1 that loses arbitration is still counted, and no request from
  R = H on is counted. Clearing it, requests from R = H on are arbitrated and counted again,
  and those of R = H-1 are still refused.
- After a START handshaked at H, BUSY is high from H+2, so a request of R = H that loses
  arbitration is counted and none from R = H+1 on. Once BUSY is low in a request's cycle
  R+1, the request is arbitrated and counted again.
- The count of cycle R, up to six requests, is added at the end of R+3 if CNT_EN is 1 in
  R+3. A clear of CNT_REPLAY at that edge wins, so that count is lost, and a sum past
  0xFFFF_FFFF leaves the counter at 0xFFFF_FFFF.

Release 1.1 counted every replayed request of cycle R at the end of R+3, refused ones
included, so under FORCE_REPLAY or BIST it counted every request taken. Release 1.2 brings
the definition above as a functional change to the routed top (ECO 1). ``replay`` and
``mask_replay``, the grant rule, every other counter and register, the ports and the
latencies are those of release 1.1.

BIST
----

With H the handshake of a START written while BIST is idle:

- BUSY is high from cycle H+2, and DONE, FAIL and the unit bits are cleared then.
- Requests and mask requests whose cycle R begins at H+1 or later are refused while BUSY
  lasts. Requests before that are served normally, and their operands are right.
- Write-backs whose tag cycle begins at H+2 or later are dropped while BUSY lasts. Those taken
  before are written before the march starts.
- The march starts after the drain. Once all five engines have finished, BUSY falls at edge
  F = H+1292, and DONE and FAIL are set at the same edge.
- The unit bit of a slice whose march found a mismatch reads 1 from cycle H+655 on, when the
  top collects the results of the slices' marches (640 cycles each), while BUSY is still high
  for the longer mask march. Before H+655 the unit bits read 0. The mask bit is set with DONE
  and FAIL. A unit bit that reads 1 while BUSY is high is final; the whole result is known
  once BUSY has fallen.
- Requests whose cycle R+1 begins at F or later are served, and write-backs whose tag cycle
  begins at F or later are taken.
- After BIST every vector and mask register reads 0 until written, including those written
  just before START.

BIST_STATUS.REFUSED (revision 0x02) tells the BIST software whether the scheduler kept
sending requests during the run, each of which was replayed:

- It is set at the edge that ends cycle R+1 of every request and every mask request that
  BIST refused, that is, one taken in R with BUSY high in R+1. The first read that sees it
  is one handshaked at a later AXI edge; a read handshaked at that very edge still samples
  the old value.
- It is cleared with DONE, FAIL and the unit bits at edge H+2 by an accepted START, and by
  the core reset. The AXI reset leaves it alone.
- The clear needs BIST idle in cycle H+1 and a set needs BUSY high in R+1, so no set falls on
  the clearing edge. The first request that can set it is one of R = H+1, at edge H+3.
- Refusals by FORCE_REPLAY alone never set it. A request that both refuse (FORCE_REPLAY in
  force while BUSY is high) sets it.
- It is final no later than DONE. The last request that can set it is refused in the last
  busy cycle F-1 and sets it at edge F, where DONE is set, so a read that returns DONE = 1
  also returns the final REFUSED.

A START while BUSY is high is ignored and answered with OKAY. It neither clears REFUSED nor
counts as a refusal. BIST is a func-mode operation:
with ``test_mode`` high the engines compare the memory bypass data (Test mode), not the SRAM
outputs, so a march that runs in test mode reports failures that mean nothing about the
SRAMs. ``test_mode`` must be low from the start of the march, eight cycles after BUSY rises,
until BUSY falls.

Resets
------

Edges E and A are defined in the specification (E samples ``rst_n`` at its new level, A is E
or the AXI edge after it). When ``rst_n`` falls, the AXI ready outputs are low from A and
``ready`` is low from A+1. Requests taken in A-2 or earlier are served as usual, with the data
of every write-back taken up to A. Requests taken in A-1 and A are lost: their ``replay`` and
operands carry no meaning. Whether a write-back's write happened does not matter, because
every register is undefined after a core reset until written. When ``rst_n`` rises,
``ready`` is high from A+4, and the cycle beginning at A+4 is the first in which requests,
mask requests and write-back tags are taken. The AXI port is open from A+4, and its first
handshake comes at an AXI edge after it. A transfer whose valids are high before A+4 is
handshaked at edge A+6 or A+8. Which one is free. A fall of ``rst_n`` before ``ready`` has
risen keeps ``ready`` low and the AXI port closed. The minimum length of ``rst_n`` low is 16
core cycles.

``axi_rst_n`` closes the AXI port in the cycle in which it is low: the ready outputs and
``axi_bvalid`` and ``axi_rvalid`` are low at once, and the slave and CONFIG are reset at the
first AXI edge with ``axi_rst_n`` low. A transfer in progress is dropped. A write whose
handshake came before the reset still acts on the core registers, but its response is lost.
After the reset the slave takes a transfer one AXI cycle after it sees its valids, as
always. Vector and mask traffic continue, with CONFIG back at its reset value. The core uses
CONFIG's reset value from the cycle after the first AXI edge with ``axi_rst_n`` low, as after
a CONFIG write. The minimum length of ``axi_rst_n`` low is 2 AXI cycles (4 core cycles).

Scan
----

In shift the tester drives ``clk`` at 500 MHz and the groups pulse in the order top,
slice 0, slice 1, slice 2, slice 3, one per tester cycle. Every scan port (``scan_in``,
``scan_out``, ``scan_en``) is timed against ``test_clk``. Scan inputs change, and scan
outputs are strobed, only between slice 3's pulse and the next top pulse: an input settles
within 500 ps after slice 3's rising edge and holds until slice 3's next rising edge, and an
output is valid from 500 ps before the next top edge. Shift runs in whole rounds of five
tester cycles, each starting with the top group, and ``scan_en`` changes in the same window.

Test mode
---------

With ``test_mode`` high and ``scan_en`` low (capture) the core works as in func mode, except
for the memory bypass: every read data register, in the slices' banks and in both mask
copies, takes the data on its SRAM's write port in place of the SRAM output. The register
loads in R+4 for a request taken in R. An operand, vector or mask, that a bypass stage
supplies is unchanged: the bypass window is the same as in func mode, W from R+5-D to R+3, so
a write of its tag with W = R+5-D comes from bypass stage D. Any other vector operand of a
granted request shows ``wb_data<b>`` of cycle R+6-D, where b is 1 when bus 1 alone wrote its
bank with tag cycle R+5-D and 0 otherwise. For D = 4 that is data of R+2. Any other mask
operand of a granted mask request shows, on all 64 bits, the value that ``mask_wb_data`` had
in cycle R+6-D, whether ``mask_wb_valid`` was high or not, because the data stages load in
every cycle. For D = 4 that is ``mask_wb_data`` of R+2. The same holds for a mask request
granted just before a START, whose R+4 falls while BIST is pending: the mask engine drives the
write port only once its march runs, eight cycles after BUSY rises, and by then every granted
mask request has passed R+4. The SRAMs are still written in capture, so their contents are
undefined after a scan test.

After a scan shift every register of both clock domains holds what was shifted in, CONFIG,
ERROR, the counters and the BIST state included, and every output other than ``scan_out``
is undefined until both resets have been applied. To return to functional operation the
tester brings ``scan_en`` and then ``test_mode`` low and holds ``rst_n`` and ``axi_rst_n``
low for at least their minimum lengths, 16 core cycles and 2 AXI cycles, with ``clk``
running and ``clk_axi_en`` toggling. ``ready`` is low from A+1 of the falling ``rst_n`` and
rises at A+4 of the rising edge, as after any core reset, and the cycle in which it rises is
the first in which requests, mask requests and write-backs are taken. CONFIG reads its reset
value from the first AXI transfer after the AXI reset. The vector and mask registers have no
defined value until written.
