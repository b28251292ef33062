Hold margin across the hierarchy
================================

The own flat timing check (``make check-flat-timing``) times the top's netlist with the
slice's netlist and parasitics under each of its four instances. On the layouts of the
RTL of commit 79018cc, as the main build left them, it failed hold at FF in func and
capture, where the top's own timing on the slices' views passed with a few ps. We first
looked for the difference in the slices' views, then gave the top's repairs a margin
that covers it, and made the check hold every mode to 5 ps at FF.

Worst flat hold before
----------------------

=========  =======  ======================  ===============================  ==========
Mode       Slack    Startpoint              Endpoint                         Level
=========  =======  ======================  ===============================  ==========
func       -4.4 ps  ``mask_wb_data[22]``    ``u_mask.stage_data_q[22]``/D    top, port
capture    -4.4 ps  ``mask_wb_data[22]``    ``u_mask.stage_data_q[22]``/D    top, port
shift      +3.9 ps  ``mask_wb_data[22]``    ``u_mask.stage_data_q[22]``/D    top, port
=========  =======  ======================  ===============================  ==========

In a one-corner session at FF, 178 ends of func had less than 5 ps, all of them from the
top's input ports into its own registers. The worst end inside a slice was u_slice0's ``u_wb_stages.stage[552]`` into
``u_bist.row[3]``/SI at +14.7 ps, as in the slice's own run, and the worst slice end fed
from a top port was ``wb_data1[510]`` into u_slice3 at +14.2 ps.

The views
---------

``flow/abstract.tcl`` writes each corner's model in a session of its own, with only that
corner's Liberty loaded (the fast view's log reads the FF files alone), from the slice's
final SPEF (the same file that flat timing reads for each instance), and from a copy of
the constraints without ``set_driving_cell``, the clock port's included. We timed the top
twice in scratch sessions of one corner, at FF, once flat and once on the fast view, and
took the worst hold through every pin of u_slice0 and u_slice3 (flat minus view, ps):

=====================================  ==============  ==============  ==============
Pins                                   func, capture   shift           fed by
=====================================  ==============  ==============  ==============
``rd_*``, ``wr_*``, ``sel_opnd``,      +0.04 to +0.27  +0.04 to +0.27  top registers
``rst_n``, ``bist_start``
``bist_done``                          +0.06 to +0.39  +0.06 to +0.39  slice register
``bist_fail``                          -1.15 to -0.65  -1.15 to -0.65  slice register
``wb_data0``, ``wb_data1``             -8.1 to -7.9    +0.1 to +0.3    top ports
``opnd_data0`` to ``opnd_data5``       +7.8 to +8.6    -0.7 to +0.0    top ports
=====================================  ==============  ==============  ==============

Where registers sit on both sides, the views agree with flat timing within 0.3 ps, and
only ``bist_fail`` reads up to 1.2 ps better in the view (with 165 ps of slack). They are
not optimistic at the slice's pins, and the way they are written stays as it is.

The difference is the reference of the port budgets. They count from the mean clock
arrival at the registers, and in flat timing that mean takes in the slices' 9,560
registers, which get the clock earlier than the top's 1,380. At FF it came to 183.7 ps
flat against 192.1 ps on the views, so every ``core_clk`` input arrives 8.4 ps earlier
and every output is strobed 8.4 ps earlier. The top's own worst end shows it:
``mask_wb_data[22]`` into ``u_mask.stage_data_q[22]`` had +4.1 ps on the views and
-4.1 ps flat, and its input delay started from ``u_slice0/u_wb_stages.stage[120]``'s
clock pin flat and from a top register on the views. In shift the budgets count from
``test_clk`` and ``shift_clk_top``, whose registers are all the top's, and both read the
same (+4.0 ps). The flat check's own session, with both corners loaded, reads 0.3 ps
under the one-corner figure (-4.4 against -4.1 ps).

The fix
-------

The top's hold repair now works to 17 ps after the tree, on placement estimates, and to
15 ps in both repair stages on the routed design, which cover the 5 ps floor, the 8.4 ps
shift of the mean and about 1 ps for the two-corner session and the repair's own effect
on the clock arrivals (physical design notes, Hold margin across the hierarchy). The
global routes keep their margin just under zero. A first run with 15 ps there as well
added 1,243 hold buffers on the global routes, 1,191 of them on the operand ports,
whose hold the global routes read about 12 ps under the extracted value, and the hold
buffer check failed::

  hold repair inserted 1852 buffers by its logs; 1852 cells named 'hold*' remain, 149.3 um2
  hold buffer share 9.54% of cell area (limit 8%)
  hold check of prf_top: FAIL

The slice keeps its 15 ps: its own ends read the same flat and alone. The flat check now
fails on hold under ``FLAT_HOLD_FLOOR_PS`` at FF (5 ps unless given) and names the worst
hold end of each mode with the levels it joins. On the layouts before the fix it failed
in every mode, shift included, which had passed against zero::

  FAIL hold at fast: -4.4 ps, under 5.0 ps
  flat timing, func: FAIL (no line '^verdict PASS' in build/checks/flat/func.result; ...)
  worst hold fast: 3.9 ps from mask_wb_data[22] (port) to u_mask.stage_data_q[22]$_DFF_P_/D (top)
  FAIL hold at fast: 3.9 ps, under 5.0 ps
  flat timing, shift: FAIL (no line '^verdict PASS' in build/checks/flat/shift.result; ...)

The run
-------

``make layout THREADS=6``, then ``make check-flat-timing check-hold-buffers``, then
``signoff run signoff/prf_slice.toml --only slack -j 6 --out
build/signoff-runs/slice-slack`` and the same for ``prf_top``
(``build/signoff-runs/top-slack``); the figures before come from the same sign-off runs
on the copied layouts (``slice-slack-before``, ``top-slack-before``). The top's repair
added 597 hold buffers in the tree stage, 3 on the global routes, 18 in the functional
repair after routing (116 nets routed again, no fault left) and none in shift::

  worst hold fast: 8.6 ps from mask_wb_data[17] (port) to u_mask.stage_data_q[17]$_DFF_P_/D (top)
  worst hold fast: 14.7 ps from u_slice3/u_wb_stages.stage[552]$_DFF_P_/QN (u_slice3) to u_slice3/u_bist.row[3]$_DFFE_PP_/SI (u_slice3)
  hold buffer share 4.28% of cell area (limit 8%)
  hold buffer share 3.57% of cell area (limit 8%)
  hold check of prf_top: PASS
  figures: period_ns=1.176 setup_slack_ns=0.077083 hold_slack_ns=0.014512

=========================================  ============================  ============================
Figure                                     before                        after
=========================================  ============================  ============================
Flat hold, FF: func, capture, shift        -4.4, -4.4, +3.9 ps           +8.6, +8.6, +14.7 ps
Flat setup, SS: func, capture, shift       +241.0, +58.3, +77.0 ps       +206.7, +46.0, +76.9 ps
Top hold, FF, sign-off: func, shift        +2.8, +12.7 ps                +15.8, +14.5 ps
Top setup, SS, sign-off: func, capture,    +265.4, +98.8, +77.8 ps       +214.0, +89.5, +77.1 ps
shift
Top hold, FF, flow: func, shift            +4.0, +3.9 ps                 +16.6, +15.4 ps
Slice hold FF, setup SS, sign-off          +14.7, +187.6 ps              +14.7, +187.6 ps
Hold buffers, slice                        4.28% of cell area            4.28% of cell area
Hold buffers, top                          423, 2.50% of cell area       618, 3.57% of cell area
=========================================  ============================  ============================

Capture is timed like func with ``test_mode`` held at 1, and its hold figures are the
func ones. Setup fell in two places. The func figure is the path from ``axi_rst_n``
through three gates to the output ``axi_wready``. The tree stage's repair put two hold
buffers (``hold7931``, ``hold7932``) between ``axi_rst_n`` and its port buffer, for the
hold of the AXI registers that the reset reaches (output hold from ``axi_rst_n`` went
from +12.5 to +31.8 ps in sign-off), and they add 52 ps to that path at SS. Capture's worst end is
the mask BIST's fail register, reached through the memory bypass, and it lost 12 ps flat
(9 ps in sign-off) with no hold buffer on the path. The top's flow times only the
functional mode with ``test_mode`` held at 0, so no stage sees or repairs that path, and
any change to the placement moves it. Both keep their slack positive, and the func figure
stays over 100 ps; capture was under 100 ps before this change too.

On the new layouts ``make own-checks CHECK_THREADS=6`` passed every check (X, chains,
shift simulation with 10,935 of 10,935 cells known after each capture, BIST with all 34
stuck bits, hold buffers, SLVT, shift edges, drop in shift, flat timing), and ``make
check-cases`` saw every check fail on its bad input, the flat check on its 100 nets
without parasitics.

Not checked: only the slack group of sign-off ran at either level, so the electrical,
clock, DRC, LVS and drop checks of sign-off were not run on these layouts. The
comparison of views and flat timing ran in scratch sessions that are not part of the
project, on the layouts before the fix, and was not repeated after it. The checks
document still gives the flat check's limit as no negative slack.
