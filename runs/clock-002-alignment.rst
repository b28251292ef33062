Clock alignment 2: the tree and its trim
========================================

The grade's second top base (``prf_top_1ghz_base2``, mk/base2.mk) starts from ECO 2's
synthesized netlist and release 2.1's slice as released, in release 1.2's outline and pins.
Each run below is ``make b2-layout THREADS=8`` from the floorplan, about two minutes, then
``make b2-clock-insertion``, which reads both levels flat on the final layout and fails a
slice's register mean more than 4 ps off the top's at FF or 10 ps at SS. Only the settings
and ``flow/slice_clock_align.tcl`` changed between runs. Offsets are the slices' register
means against the top's core clock registers' mean, in ps.

First run: the mean as the tree's insertion
-------------------------------------------

The tree stage read copies of the slice's models whose clock tree tables give the register
means (run record Clock alignment 1). The trim then had the branch buffer's size and one
delay buffer, after the tree and on the global routes, aiming at 0. The hold margins were
still the grade's 21 and 19 ps.

.. code-block:: text

   mean fast all slices registers: 195.0 ps (9696), +3.1 ps against the top
   mean fast u_slice3 registers: 196.7 ps (2424), +4.9 ps against the top
   mean slow all slices registers: 321.5 ps (9696), +4.5 ps against the top
   FAIL the u_slice3 registers' mean is +4.9 ps off the top's, over 4 ps

The lead was gone (release 2.1: -16.2 ps at FF, -34.4 ps at SS), but every slice now came
3 to 5 ps late at FF: routing brought the top's registers 8.7 ps earlier at FF than the
global routes had estimated (200.6 ps to 191.9 ps), and the slices' pins less.

Runs that failed on the way
---------------------------

==  ==========================================================  =======================
#   Change                                                      Result
==  ==========================================================  =======================
2   the global routes' trim aims 3.7 ps early at FF and 5.7 ps   passed: within 1.7 ps at
    at SS, the first run's difference                            FF, 8.1 ps at SS
3   SLVT kept out of every repair (run record Clock alignment   u_slice0 +13.5 ps at FF:
    3); the placement changed, and the tree gave slice 0 a       the trim could only
    buffer level more                                            delay a slice
4   a late slice's stagger gate may move a level up the tree     u_slice2 -14.3 ps: moved
                                                                 on the global routes,
                                                                 where the new connection
                                                                 had no wire yet
5   only sizes on the global routes                              u_slice2 +7.5 ps
6   a last trim on the extracted wires before the routed hold   u_slice2 +7.6 ps; the
    repair (sizes or a delay buffer)                             extracted figures met the
                                                                 final within 0.5 ps, but
                                                                 could not make it earlier
7   the earlier trims aim early, -10 ps after the tree and -6   u_slice3 +5.3 ps: one
    ps on the global routes                                      level up was not enough
8   up to two levels up after the tree                           u_slice1 -4.4 ps: the
                                                                 delay buffer (BUFx2, RVT)
                                                                 too coarse for the sizes
9   four delay cells (BUFx2 in RVT and LVT, BUFx3, BUFx4)        passed: within 0.6 ps at
                                                                 FF, 8.0 ps at SS
==  ==========================================================  =======================

The aim of run 2 rested on one layout's difference between the global routes and the
extracted wires, and run 3's new placement showed it does not carry over (the difference
there was 4 to 6 ps). The extracted wires give the top's session the final figure within
0.5 ps, so the last trim runs there, and the two before it aim early enough that the last
one only has to delay.

A layout that failed its hand-off
---------------------------------

Run 10, run 9 with the hold margins of run record Clock alignment 3, met the alignment
(within 1.3 ps at FF and 5.7 ps at SS) and passed sign-off, but its hand-off Liberty read
the outputs of slice 3 out of step with sign-off (``make handoff-b2``):

.. code-block:: text

   opnd_data5[400]      setup  SS         207.0     198.7    8.3
   opnd_data5[400]      hold   SS         128.7     136.2   -7.5
   scan_out[3]          setup  SS         220.5     227.0   -6.6

against the 5 ps limit (release 2.1's grade read the same port 4.8 ps apart). Two levels up
the tree, slice 3's stagger gate hung on a trunk net with 144 um of clock wire to it, where
release 2.1's grade had two buffered segments of 66 and 73 um. Timed on sign-off's own
parasitics instead of the flow's, the top's session put u_slice3/clk 4.7 ps later and the
top's mean 2.9 ps earlier at SS, 7.6 ps apart, while the other slices moved with the mean
within 1.5 ps. The models are written from the flow's extraction, so a long unbuffered clock
wire is where the two extractions part. Taking a gate up the tree is therefore no step of
the trim any more.

The final run
-------------

Run 11 gives the tree builder the slice one buffer level slower than its register mean
(20 ps at SS, 12 ps at FF, ``B2_TREE_BIAS_SS`` and ``_FF`` in mk/base2.mk), so that the
slices come out of the tree early and the trim only delays them. It is the base that was
signed off. Its trims, each slice's offset at FF and SS on the wires of the stage:

.. code-block:: text

   u_slice0 before the trim: BUFx12f_ASAP7_75t_L, +3.6 ps at FF, +4.1 ps at SS
   u_slice1 before the trim: BUFx12f_ASAP7_75t_L, -5.1 ps at FF, -14.7 ps at SS
   u_slice2 before the trim: BUFx12f_ASAP7_75t_L, -13.5 ps at FF, -24.0 ps at SS
   u_slice3 before the trim: BUFx12f_ASAP7_75t_L, -6.0 ps at FF, -16.2 ps at SS
   ...
   u_slice0: aligned with branch buffer BUFx12f_ASAP7_75t_L and 0 delay buffers, +2.5 ps at FF, +4.2 ps at SS
   u_slice1: aligned with branch buffer BUFx8_ASAP7_75t_L and 0 delay buffers, -1.6 ps at FF, -6.6 ps at SS
   u_slice2: aligned with branch buffer BUFx16f_ASAP7_75t_L and 1 delay buffers, +0.1 ps at FF, +3.8 ps at SS
   u_slice3: aligned with branch buffer BUFx4_ASAP7_75t_L and 0 delay buffers, +0.1 ps at FF, -0.7 ps at SS

The first four lines are after the tree, on the placement's estimate, and the last four on
the extracted wires before the routed hold repair. The stagger gates hang on leaf nets of
at most 83 um, as on release 2.1's grade. Slice 0 still came out of the tree 3.6 ps late,
and sizes alone could not bring it back. On the final layout, flat:

=============  =========  =========  =========  =========  =========  =========
               release 2.1 grade                final base
-------------  -------------------------------  -------------------------------
Registers      FF mean    FF offset  SS offset  FF mean    FF offset  SS offset
=============  =========  =========  =========  =========  =========  =========
top core clk   204.9                            196.3
u_slice0       185.0      -20.0      -37.4      198.5      +2.2       +3.3
u_slice1       191.9      -13.0      -31.1      194.1      -2.2       -7.5
u_slice2       185.5      -19.4      -37.8      196.0      -0.2       +3.5
u_slice3       192.4      -12.6      -31.1      195.4      -0.8       -1.7
all four       188.7      -16.2      -34.4      196.0      -0.3       -0.6
=============  =========  =========  =========  =========  =========  =========

Hold by class (``make b2-hold-classes``) reads every port class 0.66 ps worse flat than in
the top's own timing and each slice's result and north pins between 0.32 ps better and
0.29 ps worse, against 13.4 to 13.9 ps worse on release 2.1's grade.

What stays unchecked: the trim aims at the mean alone, not at the spread of a slice's
registers, and the targets of the two earlier trims and the tree's bias were set from the
runs above, not derived. A new placement in which the tree brings a slice more than about
5 ps late, or more than about 35 ps early, would leave it outside the trim's reach.
