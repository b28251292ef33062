Top grid on the slices' supply stubs
====================================

The top's session of the drop check in shift (``make check-ir-shift``) passed, but its
grid analysis warned that part of each slice's VSS pin had no way in from the top::

  [WARNING PSM-9101] Net VSS: 4 pin(s) of blocks have metal that no wire or via joins
  to a source, most of all u_slice0/VSS (1.2 % of its area). The drops take it as
  joined to the pin's nearest metal inside the block, which a sign-off may not count.

The finish stage's own analysis gave the same warning. These runs took the top again from
its floorplan to GDS (``make layout THREADS=4``) on the slice views of the working build.
The layout before the change is the one that the previous grid script gives, and a repeat
of each flow in a scratch folder gave the same DEF byte for byte, so the differences below
come from the grid alone.

The shapes
----------

Each supply pin of the slice's abstract (build/prf_slice/views/prf_slice.lef) is 27 M6
rectangles: twelve straps east of the SRAM rows, the pair midway between the rows, the two
ring sides and twelve stubs west of the SRAM rows. The stubs are what the slice's grid
leaves of its M6 straps where the blockage over the SRAM rows starts, so they reach only
from the outer ring edge to the core edge, x = 0.756 to 2.088 um in the slice and 4.980
to 6.312 um in the top, 0.288 um tall.

====================  =============================================================
Pin                   y of the stubs in the slice (bottom edge, um)
====================  =============================================================
VSS                   4.908, 9.228, 13.548, 17.868, 22.188, 26.508, 35.148, 39.468,
                      43.788, 48.108, 52.428, 56.748
VDD                   the same, 0.384 um higher
====================  =============================================================

The slices stand at x = 4.224 um and y = 220.032, 147.456, 74.880 and 2.304 um
(u_slice0 to u_slice3). The twelve VSS stubs of a slice are 4.61 um2 of its 396.7 um2 VSS
pin (1.16%), the figure of the warning. The slice's final DEF lists them in its VSS and
VDD ports, since the slice's grid makes every M6 shape a pin, so the abstract is true of
the slice and was left as it is.

Cause
-----

With the fixed M7 offset of 2.0 um, the first M7 pair of the top lay at x = 3.888 um (VSS)
and 4.528 um (VDD), and the next at 8.208 um. The VDD strap overlapped the stubs by
0.092 um and gave each VDD stub 4 cuts, but no VSS strap reached the VSS stubs, so none
of the 48 had a via from the top. Inside the slice each VSS stub meets one via stack, down
to the VSS side of the M5 ring at x = 1.608 um, and nothing else. The stubs were therefore
dead ends carrying no current, and the drop figures before the change were right. The
top's grid still missed them, and a warning of this kind would hide a stub that does carry
current.

Fix
---

The top's grid script now phases the M7 pairs from the slices' pins. It takes the x range
that all shapes of the slices' supply pins shorter than an M7 pitch share (the stubs,
4.980 to 6.312 um), centres a pair on it with its edges midway between M7 tracks and works
out the offset from that::

  M7 pair at 5.040 to 6.224 um over the slices' supply stubs at 4.980 to 6.312 um (offset 3.152 um)

VDD leads on M7, so each strap lies over its own net's side of the slice's ring. With VSS
leading, the VSS strap ended 4 nm onto the west end of the slice's VSS ring, and the grid
builder reported 8 places where no via fitted (PDN-0110). ``PDN_M7_OFFSET`` is gone from
the top's settings.

After the grid is built, the floorplan stage now stops when any shape of a slice supply
pin has no via of its net from above. Its code was run on the floorplan of the old grid
and failed, with one line for each of the 48 VSS stubs::

  no via on u_slice0 VSS M6 at (4.980 276.780) - (6.312 277.068)
  ...
  48 shapes of the slices' supply pins have no via from the top's grid

On the new grid it finds none, and every stub of either net has 28 cuts.

Results
-------

Drop figures in shift come from ``make check-ir-shift`` (SS supply of 0.63 V), the flow's
from the finish stage (TT, 28 mW a slice), and sign-off's from ``signoff run
signoff/prf_top.toml --only grid,ir -j 4`` (build/signoff-runs/top-pg-before and
top-pg-after). Run this way, sign-off's drop comes out lower than the 1.13% of the whole
run in the record Top sign-off, and both columns were run alike. The flat timing of the old
layout is the check's run on it, rebuilt in a scratch folder.

=======================================  ====================  ====================
Figure                                   old grid              phased M7
=======================================  ====================  ====================
Slice supply shapes without a via        48 (VSS stubs)        0
V6 cuts on a slice's VDD, VSS pin        8,424, 8,358          8,964, 9,156
PSM-9101 warning                         shift and finish      none
Drop in shift, VDD                       5.42 mV, 0.861%       5.41 mV, 0.859%
Drop in shift, VSS                       6.20 mV, 0.983%       6.21 mV, 0.987%
Drop in shift, VSS at u_slice3           2.59 mV               1.76 mV
Flow's drop, VDD and VSS                 1.74%, 1.57%          1.72%, 1.57%
Sign-off grid                            7 of 7 passed         7 of 7 passed
Sign-off drop, VDD                       0.551%, 3.86 mV       0.528%, 3.70 mV
Sign-off drop, VSS                       0.727%, 5.09 mV       0.719%, 5.03 mV
Router violations, overflow              0, 0                  0, 0
Flat timing, func hold at FF             +0.6 ps               -0.05 ps (fails)
=======================================  ====================  ====================

The worst drop of every run is at the mask SRAMs on the north edge, which the change does
not reach, so it moves only with the new routes. At the point where each slice draws its
power, the VSS drop in shift falls by 0.83 mV at u_slice3 and by 0.01 to 0.05 mV at the
other three.

Sign-off's routing, DRC and LVS checks (``--only routing,drc,lvs``,
build/signoff-runs/top-pg-after-layout) passed on the new layout, the DRC deck on the 93
of 462 windows that it draws. Its slack check (``--only slack``, top-pg-after-slack)
passed with 128.3 ps of setup in shift at SS and 2.7 ps of hold at FF. The own checks of
chains, hold buffers (top 2.70%), SLVT and shift edges passed on it.

The flat timing check fails in func and capture, by 0.05 ps at FF on the input path from
``mask_wb_data[12]`` through its port buffer and a hold buffer into
``u_mask.stage_data_q[12]``. On the old layout the worst of these input paths had
+0.65 ps (into ``u_writeback.stage_tag_q[7]``) and the mask data paths +0.8 ps or more, so
the new routes moved them by under 1 ps. The flow's own timing, which the hold repair on
the routed design uses, puts the worst hold of the whole top at 4.1 ps, so the repair had
no reason to touch this path, while the flat timing reads it at least 4 ps lower. The grid
gives no handle on it, and it is left open. The other own checks (X, shift simulation,
BIST on the netlists, the bad inputs) and a whole sign-off were not run, and the figures of
``runs/signoff.csv`` (top hold slack 2.1 ps) were not brought to this layout.
