Clock alignment 1: why the slices' registers lead the top's
===========================================================

Release 2.1's grade top repairs hold 4 ps deeper than release 2.0's because flat timing
read the top's port paths 12.6 ps worse than the top's own timing (run record Spare cells
1). The port budgets count from the mean clock arrival at the registers, and in flat
timing that mean takes in the slices' 9,696 registers, which get the clock earlier than the
top's 1,346. We measured the offset on release 2.1's final layout with the clock
insertion report, which now gives the mean of each group of sinks (midway between early
and late arrival, as the constraints' reference register is chosen) and each slice's
difference to the top's core clock registers (``make g1-clock-insertion``):

.. code-block:: text

   mean fast top core clock registers: 204.9 ps (1345)
   mean fast all slices registers: 188.7 ps (9696), -16.2 ps against the top
   mean slow top core clock registers: 342.2 ps (1345)
   mean slow all slices registers: 307.9 ps (9696), -34.4 ps against the top

Slices 0 and 2 lead by 20.0 and 19.4 ps at FF, slices 1 and 3 by 13.0 and 12.6 ps. The
hold-by-class report (``make g1-hold-classes``) reads every core clock class of the top's
inputs 13.85 ps worse flat than in the top's own timing, and each slice's result pins 13.4
ps worse; the AXI inputs, whose clock has only top registers, read the same.

The cause
---------

The tree builder takes a hardened block's insertion from its model's
``max_clock_tree_path`` at the clk pin, at the first corner that the stage loads (SS), and
balances the pin's late arrival plus that figure against the top's registers. The slice's
model gives the latest register there, not the mean. We measured the slice's own register
means behind its clk pin on the routed slice, at the transitions of the model's table
(``scripts/slice_clock_means.tcl``, build/base2/prf_top/tree_views):

=================================  ========  ========
Figure at the clk pin (ps)         SS        FF
=================================  ========  ========
model, max_clock_tree_path (rise)  147.6     91.8
model, min_clock_tree_path (rise)  107.2     64.9
registers, mean of late arrivals   129.5     78.4
registers, mean of early arrivals  108.0     66.4
registers, latest late arrival     141.9     89.5
=================================  ========  ========

(at a transition of 0; at 20 ps the model reads 152.5 and the late mean 134.7 at SS). The
model's figure is 18.1 ps above the registers' late mean at SS and 13.4 ps at FF. On the
final layout of release 2.1 the late arrival at u_slice0/clk is 190.5 ps at SS; with the
model's 152.3 ps at that pin's 25 ps transition (rise and fall averaged) it comes to
342.8 ps, within 0.6 ps of the top registers' mean of 342.2 ps. At FF the same sum reads
210.9 ps against 204.9 ps, so the tree was balanced at SS, to the model's latest register,
and the slices' registers land on average where the top's do less the model's excess. That
is the larger part of the offset and why it is larger at SS.

What else moves the means
-------------------------

- The tree builder keeps the sinks within its skew limit (``-max_skew 40``), and its
  buffers come in whole levels. In run 10 of Clock alignment 2, with the mean as the
  insertion, the slices came out of the tree +14.6, +3.9, +0.2 and +9.8 ps from the top's mean at FF on
  the placement's estimate, two of them one buffer level late.
- Routing brings the top's registers earlier than the placement's estimate: in the same run
  the top's mean at FF was 190.8 ps after the tree, 195.7 ps on the global routes,
  188.1 ps on the extracted wires and 188.2 ps on the final layout, while the slices'
  clk pins moved less. The global routes read the slices 1 to 5 ps early against the
  extracted wires.
- The slice clock delay rule (``balance_slice_clocks``) adds BUFx2 cells (19 to 27 ps at
  FF) in front of a slice's clk pin while the hold slack at its input edge exceeds that at
  its output edge by 20 ps or more, in the top's own timing. It balances port budgets, not
  register means, and on release 2.1 it added no cell (inputs 20.2 to 34.3 ps, outputs
  13.7 to 25.4 ps).

The fix (run record Clock alignment 2) gives the tree builder the slice's register mean in
place of its latest register and trims what is left against the register means.
