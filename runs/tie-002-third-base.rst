Third base repair
=================

Release 3.0 laid the grade's third top base (``prf_top_1ghz_base3``) out again with the
tie order, and its sign-off (run record Tie order) added three misses to the slice's
power goals that it already had: setup at SS in func and capture of 78.2 ps against the
goal's 105.3 ps, one DRC marker (V0.M1.AUX.3), and the own check of the top's power at
13.547 mW against release 2.3's 13.431 mW. This run repaired the layout.

Where the slack went
--------------------

The flow's timing of release 3.0's final top (its own extraction, SS, func) put every end
under 70 ps on the read ports' address registers, from the arbiter's tag and age
registers: 61.2 ps from ``u_arbiter.tag_q[38]`` to ``g_port[3].u_port.rd_addr_q[11]``, and
the four ports' copies of each bit within 1 ps of each other. Sign-off's worst,
``u_arbiter.age_q[12]`` to ``g_port[2].u_port.rd_addr_q[19]``, reads 66.9 ps there
against sign-off's 78.2 ps. The path carries the age compare with the tie bit (four
MAJx2), the outrank logic and the port's address select, 833.5 ps of data at sign-off, and the
arbiter's leaf is clocked 57 ps after the port's. The flow repairs setup only to 10 ps,
so nothing touched these paths. The tree's length is set by the slices: each slice's pin
is balanced by a model whose insertion is the slice's register mean and two buffer levels
(44 ps at SS), and the top's registers then follow the slices; release 3.0's tree put the
top's registers at 404 ps at SS.

Trials
------

Each trial is a full layout of the base with ``THREADS=8`` in a folder of its own,
judged by ``signoff run --only slack,power`` on a copy of the configuration that names the
trial's files (figures of the top alone: the slices are not in its power).

==============================  ==============  ===========  ==============  ========
Trial                           Setup at SS,    Hold at FF   Top's own       Leakage
                                func (ps)       (ps)         power (mW)      (uW)
==============================  ==============  ===========  ==============  ========
Release 3.0                     78.2            4.7          13.547          2.98
Tree bias 24/18 ps              55.9 (flow)
Tree bias 32/24 ps              85.9 (flow)
Setup repair to 100 ps          111.7           3.6          13.681          3.10
Bias 32/24, setup repair        104.1           6.3          13.693          3.10
Setup repair, power recovery    111.3           3.6          13.373          2.90
==============================  ==============  ===========  ==============  ========

A smaller tree bias shortened the tree (top register mean at SS 367 and 373 ps against
404 ps) but moved the arbiter's paths either way by the placement, and saved only 0.01 mW
of clock power. The setup repair to 100 ps on the flow's extraction, by sizes and buffers
that keep each cell's Vt (``-skip_vt_swap``), met the goal with 6 ps to spare, but its
larger cells added 0.12 mW of combinational power. Giving cells smaller sizes of the same
Vt on the routed top, where 100 ps of setup stays (``repair_timing -recover_power 100``,
1,001 cells down and 37 up before the routed hold repair), took the top's own power under
release 2.3's and kept the setup.

(flow): the flow's own timing of the final top, without a sign-off run.

Hold at the slices' result inputs
---------------------------------

On the layout with the setup repair and the power recovery, the own checks passed but
one: flat timing read hold at FF 4.7 ps from ``wb_data0[188]`` into slice 1, under its
floor of 5 ps (the flow read the same end 6.7 ps). The hold buffer on that input had been
taken out by the shift stage's recovery of hold buffers (``flow/top_recovery.tcl``),
which estimated the functional hold that remains from the buffer's own delay, 23 to 26 ps
at FF. Timed in the shift session before and after each removal, the same change took 48
to 55 ps of hold at the seven result inputs where it was tried: the buffer's wire, the
port buffer's lighter load and the slice model's hold time at the faster edge count too.

Three trials on this: a routed hold margin of 7 and of 9 ps in place of 6 (flat hold 4.3
ps both times, the recovery having taken out the same buffers; at 9 ps setup at SS fell to
104.7 ps); leaving the slices' pins out of the recovery (flat hold 6.7 ps, but setup at SS
in shift 66.8 ps and in func 88.8 ps, on the same result inputs into slice 0 and on the AXI
reset's paths to the AXI outputs); and measuring the hold taken in the shift session, with
a removal that took too much undone by a buffer of the same cell, first where the old one
stood and then beside the slice pin (flat hold 6.7 ps, setup at SS in shift 104.0 and
103.7 ps). These inputs have almost no window between the two modes: in shift mode the
slice's model still times them against the shift clocks (its arcs hold in every mode), and
the smallest buffer beside the pin costs about 52 ps at SS. None was kept; the recovery is
release 3.0's, and the flat hold of 4.7 ps stays a listed miss.

Change
------

The third base's settings (``flow/prf_top_1ghz_base3.vars.tcl``) set the setup margin of
the repairs after the tree and on the global routes to 100 ps with ``-skip_vt_swap``
(``SETUP_REPAIR_OPTIONS``, empty for every other top), and ``ROUTED_POWER_RECOVERY_SETUP_PS``
to 100, which ``flow/top_recovery.tcl`` reads after the routed LVT recovery. The tree bias
stays 44/36 ps. No other top reads these settings: the 850 MHz top, ECO 1 and the second
base were laid out again on the changed scripts and their final DEFs equal release 3.0's.

Results
-------

On the commit that lands the change (``make b3-layout THREADS=8``, final DEF 2cdeed32),
the recording sign-off of ``prf_top_1ghz_base3`` ends SIGNOFF OPEN: 29 checks pass, and
only what ``signoff/pending`` holds stays open (the slice's power goals through the levels
check, and the block's power, 105.78 mW against 105.4 mW, of which the four slices' 0.41
mW over their goals). The second slice base was signed off again first, since its GDS had
been merged again; its figures did not change.

==========================  ===============  ===============
prf_top_1ghz_base3          Release 3.0      Release 3.1
==========================  ===============  ===============
Setup at SS, func/capture   78.2 ps          111.3 ps
Setup at SS, shift          met 108.7 ps     116.3 ps
Hold at FF                  4.7 ps           3.6 ps
DRC markers (sign-off)      1 (V0.M1.AUX.3)  0
Power at the workload       105.95 mW        105.78 mW
Top's own power (own check) 13.547 mW        13.373 mW
Leakage                     2.98 uW          2.90 uW
Cell area of the top        1,561.6 um2      1,499.1 um2
Flat hold at FF (own check) 6.6 ps           4.7 ps (floor 5)
==========================  ===============  ===============

The DRC marker went with the new routing; no scripted change of the wires was needed.
``make own-checks-b3`` passed every check but the flat hold above; the views read within
0.9 ps of sign-off, and ``make b3-lef-compare`` passed.

What was not done
-----------------

- The flat hold of 4.7 ps at ``wb_data0[188]`` into slice 1 stays under its 5 ps floor.
- The recovery of hold buffers still estimates the functional hold that remains from the
  buffer's own delay, which the trials above found to be under half of what a removal
  takes at the slices' result inputs.
- The shift mode's setup on the result inputs comes from arcs of the slice's model that
  hold in every mode; no exception was written for them.
- The tree of this base stays about 62 ps longer at SS than release 2.4's.

