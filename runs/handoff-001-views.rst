Hand-off views
==============

``make handoff THREADS=4`` wrote the top's views into build/handoff from the finished
layouts of the runs Slice sign-off and Top sign-off, and read each one back. The layouts
came from a copy of the main build, whose top DEF has the checksum that the top's
sign-off report records for its input. In the same build folder we then ran ``make
handoff-compare`` against that report (build/signoff/prf_top/report.json, SIGNOFF PASS),
``make clock-insertion``, ``make handoff-cases`` and ``make check-ir-shift``. A fresh
``make handoff`` took 97 s and wrote the same files, checksum for checksum.

Read-back
---------

All 17 read-back checks passed::

  LEF against the DEF: PASS
  GDS: PASS
  netlists and parasitics at slow with the func constraints: PASS   (and capture, shift, fast)
  reference registers at slow: PASS                                 (and typical, fast)
  Liberty at slow in the socket, input ports: PASS                  (output ports, three corners)
  prf_top.chains: the same as handoff
  prf_slice.chains: the same as handoff

===================  ==================  ===========================================================
View                 Read by             What it gave
===================  ==================  ===========================================================
GDS                  KLayout             top cell ``prf_top``, 139.536 x 322.920 um, 171 cells; 4
                                         instances of ``prf_slice``, whose 96 cells equal the slice's
                                         own GDS; both SRAM cells empty (2 and 32 places)
LEF                  router, with the    4,553 pins, shapes on M4 (2,656), M5 (263), M6 (1,632) and
                     final DEF           M9 (39 supply shapes), all equal to the DEF's; M1 to M7
                                         blocked over the die, M8 by 123 and M9 by 91 strap pieces,
                                         none over a pin
Liberty, 3 corners   timer, in a socket  4,551 pins, 4,519 with arcs against ``clk``; the 32 without
                                         are ``scan_en``, ``test_mode`` and ``axi_wdata[31:2]``
netlists             timer               60,504 instances linked, the slice under its four instances
SPEF, SS and FF      timer               every loaded net annotated (2 drivers without loads apart)
SDC, 3 modes         timer               nothing sourced, 9,096 plain port delays (9,098 in shift),
                                         read without a warning
===================  ==================  ===========================================================

The timer's worst slacks on the hand-off netlists, SPEFs and SDCs, flat, are those of the
project's own flat timing check (the checks document, Results): func and capture setup
222.8 ps at SS and hold 3.8 ps at FF, shift 126.8 ps and 2.7 ps.

The flow's top GDS already holds the slice: its merge takes the slice's own GDS for the
four instances. The check compares the slice's cells in both files layer by layer and
counts a repeated shape once, because the merge draws each standard cell's shapes twice
(from the kit's library and again from the slice's GDS), which adds 7,610 shapes. The file
is handed off as the flow wrote it. It was streamed again from the same DEF after
sign-off, so its checksum differs from the one in sign-off's report, which also records a
write date.

The router's own abstract writer, with every used layer blocked, blocks M8 and M9 over
the bump pins as well, so the LEF is written from the database by ``flow/handoff_lef.tcl``.
The timer writes the driving cell of the SDC with the library of the slow corner, which a
session at FF does not have (STA-0115 on the first read-back), so ``flow/handoff_sdc.tcl``
drops that library name. The kit's extraction rules hold one model, so each level's SS and
FF SPEFs are the same file, and the top's equals the flow's. The slice's numbers the nodes
of some nets otherwise than the flow's, with the same total of 31.417 pF on 12,893 nets.

Liberty against sign-off
------------------------

The models are timed alone in a socket with the hand-off budgets, driver and load,
counted from the clock arrivals of sign-off's own reference registers at each corner, and
inputs and outputs in sessions of their own. Three findings shaped that comparison.

The model's arcs hold no on-chip variation, while its checks do. Without the block's
derates on the model, the outputs came out 18 to 32 ps off sign-off in both directions,
5% of their clock-to-output. With 0.95 and 1.05 on cell delays the model's arrivals at the
ports equal the router's own timing of the flat layout:

==================  ==========================  ============================
Port, SS, late      model in the socket (ps)    flat layout, router (ps)
==================  ==========================  ============================
``ready``           539.06                      538.51
``opnd_data0[5]``   510.22                      509.70
``axi_rdata[0]``    569.58                      569.00
==================  ==========================  ============================

On an input budget of the generated ``axi_clk``, sign-off's timer credits the spread of
the clock's path up to the AXI gate, which the reference register and the capturing one
share. A one-off session of OpenSTA on the final netlist showed it for ``axi_bready``::

  -45.1928  335.2039   clock reconvergence pessimism
            85.5395   slack (MET)

The socket takes the same credit (45.2 ps at SS, 32.8 at TT, 25.9 at FF). Without it the
AXI inputs' hold came out 44 ps under sign-off's.

Sign-off lists the worst path to each end, so a port whose worst end is reached worse from
another start (``wb_tag[7]`` setup, most AXI inputs) has no figure of its own there. The
22 ports compared have theirs, four AXI inputs for one check only. The paths from
``axi_rst_n`` straight to the AXI ready and valid outputs are left out, because sign-off
counts their output budget from the reference register's early arrival and the socket,
like sign-off on registered outputs, from its late one (273.3 ps against 230.3 ps at SS).

Of 120 figures, 119 agree with sign-off within the limit of 5 ps::

  build/prf_top/final/prf_top.def: the layout that sign-off judged
  largest difference 5.9 ps (limit 5 ps)
  FAIL axi_rdata[0] setup at SS: model 1179.3 ps, sign-off 1185.2 ps
  verdict FAIL

=======================  ======  ==========  ==========  ==========  ==========
Port                     Check   SS model    SS sign-    FF model    FF sign-
                                             off                     off
=======================  ======  ==========  ==========  ==========  ==========
``req_valid[0]``         setup   295.4       296.1       395.8       395.9
``req_valid[0]``         hold    32.7        31.8        5.9         5.5
``mask_wb_data[11]``     setup   421.5       425.5       513.6       515.2
``mask_wb_data[11]``     hold    34.2        31.2        4.8         3.4
``wb_data0[5]``          setup   323.3       324.9       467.3       467.9
``wb_data0[5]``          hold    120.3       118.7       47.0        46.2
``rst_n``                hold    29.8        26.7        6.8         4.6
``axi_bready``           hold    85.5        84.5        34.7        34.4
``axi_awaddr[1]``        setup   925.3       930.3       1166.9      1167.9
``opnd_data0[5]``        setup   417.7       417.1       493.9       493.7
``opnd_data0[5]``        hold    98.8        99.6        39.7        40.1
``mask_opnd_data1[7]``   setup   337.3       341.6       452.4       454.2
``ready``                setup   388.9       391.1       477.2       478.3
``scan_out[3]``          setup   408.5       408.8       631.1       630.7
``axi_rdata[0]``         setup   1179.3      1185.2      1287.0      1289.3
``axi_rdata[0]``         hold    153.9       149.3       69.5        67.6
=======================  ======  ==========  ==========  ==========  ==========

The full table, TT included, is build/handoff/work/compare.result. The one miss,
``axi_rdata[0]`` at SS, is 0.9 ps over the limit. The model gives this port's arrival
within 0.6 ps of the router's flat timing, so the gap lies between the router's timer
and sign-off's on the layout, not in the view. Their clock trees already differ: the mean
arrival at sign-off's reference register is 2.5 ps later in the router at SS (1.6 ps at
TT, 0.9 ps at FF), and the AXI outputs' clock passes two gates. ``make handoff-compare``
stays failing on it.

Clock insertion
---------------

``make clock-insertion`` on the flat final layout, ps from the input of the clock pin's
driver (the driver and wire to the first buffer: 3.8 to 5.2 ps at SS, 2.4 to 3.1 ps at FF)::

  group                     sinks  min (ps)  max (ps)        min (ps)  max (ps)
                                   SS        SS              FF        FF
  top registers              1323     320.2     383.0         192.6     229.2
  AXI gate's registers         52     320.3     372.4         192.7     222.6
  ring counter                  5     324.2     369.6         192.8     219.0
  top SRAMs                     4     354.3     412.0         211.3     243.4
  u_slice0 registers         2390     291.4     372.7         176.5     227.1
  u_slice1 registers         2390     325.2     412.0         192.2     245.1
  u_slice2 registers         2390     318.7     404.7         184.8     236.4
  u_slice3 registers         2390     324.4     411.7         190.9     243.9
  slice SRAMs                  64     312.7     421.1         191.7     252.6
  all sinks                 11008     291.4     421.1         176.5     252.6

The timer lists the SRAMs' read clocks among the registers, and the first count put them
in twice, so the script takes them out of the register groups.

Power in shift
--------------

``make check-ir-shift`` gave the shift power that the integration notes quote: 6.58 mW for
each slice and 6.36 mW for the top, 32.7 mW in all at SS, with a drop of 0.86% (VDD) and
0.98% (VSS) in the top and 0.20% and 0.23% in the slice. It is an estimate, since the
SRAMs draw what their typical view gives.

Bad inputs
----------

``make handoff-cases`` passed: each check failed on its case for the reason given.

===============================================  ==============================================
Case                                             Failure shown
===============================================  ==============================================
abstract without ``req_valid[0]``                ``FAIL pin req_valid[0] is missing``
the slice's GDS in place of the top's            ``FAIL top cells ['prf_slice'], not [prf_top]``
the committed func.sdc as hand-off SDC           ``does not stand alone: source ...``
slice SPEF without some nets                     ``FAIL 100 nets without parasitics``
reference registers of sign-off's FF session     ``FAIL core_clk at ...: mean arrival``
at SS
no port allowed to lack arcs                     ``port scan_en has no arcs``
FF model against sign-off's SS figures           ``FAIL req_valid[0] setup at SS``
a sign-off report of another layout              ``FAIL the sign-off report judged another``
a chain definition with one length changed       ``FAIL prf_top.chains differs``
core clock on ``clk_axi_en``                     ``FAIL 1323 sinks of the group top registers
                                                 have no arrival of core_clk``
===============================================  ==============================================

The clock's case first passed, because the AXI clock still reached every register from
its source pin. The script now asks each sink for its own clock.

Not done
--------

The views were not run through sign-off, which judges layouts and has no check of views.
The LEF was read by the router only, not by KLayout. The Liberty ``area`` is the sum of the
top's cells and macros (16,697 um2), not the die. The paths from ``axi_rst_n`` straight to
outputs were not compared with sign-off.
