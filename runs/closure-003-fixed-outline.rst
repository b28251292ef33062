Fixed outline
=============

The locked limits now hold the outline as a goal: a die of at most 8,115 um2 for the
slice and 45,060 um2 for the top. Both floorplan stages used to work the die out, the
slice's from 48% utilization of its netlist and the top's from the slice's LEF, the
strips and the top region. The die of each level is now a pair of numbers in its
settings (``DIE_SIZE``), and the core is the die less the 2.16 um ring margin:

=======  ======================  ======================  ==============  ======
Level    Die                     Core                    Die area        Goal
=======  ======================  ======================  ==============  ======
slice    129.546 x 62.640 um     125.226 x 58.320 um     8,114.8 um2     8,115
top      139.536 x 322.920 um    135.216 x 318.600 um    45,059.0 um2    45,060
=======  ======================  ======================  ==============  ======

These are the dies that the computed floorplans gave, and the physical design notes
(Slice die, Top die) keep the derivation from 48%. The slice's stage checks that the
core is whole sites and rows and holds a column of stacked SRAMs, prints the share of
the core that the netlist fills, and stops outside 47% to 49%. The top's stage places
the slices, strips and top region by the old rules inside the fixed core, stops when
the east strip or the top region would come out under its setting, and prints its
utilization.

On the netlists of the copied build (the RTL of commit 79018cc), both stages, run into
scratch folders, wrote floorplan DEFs that compare equal to those of the computed dies,
line for line but the date::

  die 129.546 x 62.640 um, core 125.226 x 58.320 um, cells 1632.4 um2, macros 1872.6 um2
  utilization 47.99% of the core in cells and macros, band 47% to 49%
  die 139.536 x 322.920 um, slice 129.546 x 62.640 um at a pitch of 72.576 um (channel 9.936 um)
  top region 135.216 x 38.088 um, port strips 2.052 um west and 3.606 um east
  utilization 78.63% of the core in cells and macros (cells 852.1 um2, macros 33020.8 um2)

``make layout THREADS=6`` then rebuilt both levels from their netlists with the fixed
dies, and the slice came out with the same figures as before (setup +142.3 ps at SS and hold +14.7 ps at FF in
the flow, 900 hold cells, 4.07% of its cell area).

The bad input
-------------

``make floorplan-slice-case`` runs the slice's floorplan stage with the settings copy
``tests/cases/slice_die_narrow.tcl``, whose die is 112 sites (6.048 um) narrower, and
passes only when the stage stops on the band::

  die 123.498 x 62.640 um, core 119.178 x 58.320 um, cells 1632.4 um2, macros 1872.6 um2
  utilization 50.43% of the core in cells and macros, band 47% to 49%
  Error: slice_floorplan.tcl, 62 utilization 50.43% is outside 47% to 49%: the netlist
    no longer fits the fixed die of 123.498 x 62.640 um
  floorplan stage stopped on the narrow die

The top's two stops were tried once on a scratch copy of the flow, with the die 0.54 um
narrower and 5.4 um lower, and each stopped the stage::

  Error: top_floorplan.tcl, 62 die width 138.996 um leaves 3.066 um east of the slices,
    under the 3.564 um port strip
  Error: top_floorplan.tcl, 66 die height 317.520 um leaves 32.688 um above the slices,
    under the 38.000 um top region

=============================  ======================  ======================
Figure                         computed die            fixed die
=============================  ======================  ======================
Slice die                      129.546 x 62.640 um     129.546 x 62.640 um
Slice utilization, floorplan   48.0% (set)             47.99% (measured)
Top die                        139.536 x 322.920 um    139.536 x 322.920 um
Top utilization, floorplan     not printed             78.63%
Narrow slice die               sized to fit            stops at 50.43%
=============================  ======================  ======================

Not checked here: the top's stops have no case under ``tests/cases``, since the top's
stages read their settings without a trial copy. The sign-off goals on the die area
were not run; only ``--only slack`` ran on these layouts (run record Hold margin across
the hierarchy).
