Surviving mutants and the fault bench
=====================================

Release 1.0's mutant draw left twelve survivors, five at the top and seven in the slice, and
the slice's control mutants sat at the bar (14 of 20). Most change the BIST fail and march
paths, which only a defective SRAM shows, or a high counter bit. Sign-off's bench may not
reach inside the design and its runs are repeated on the netlists, so SRAM faults and counter
loads stand in a bench of their own: ``prf_tb_faults`` wraps the testbench, writes faults into
the array of one SRAM model of slice 0 or of a mask copy 50 ps after every falling edge, and
forces a counter over one rising edge. ``make tb-faults`` runs ``+test=faults`` in the
simulator (four states).

What the run checks
-------------------

A stuck bit in a 64x64 SRAM of slice 0, in a 128x64 mask SRAM and in both at once (BIST_STATUS
0x016, 0x106, 0x116, STATUS 0xD), clearing by a new START and by a core reset, a clean run after
each fault, a coupling fault in each kind of SRAM that only the descending element
down (r0, w1) finds, and the carry and saturation of all four counters loaded near their top.
Every BIST_STATUS poll while BUSY is high is judged as well.

Finding. The specification collected the failing units only when all five engines were done,
but the RTL shows a failing slice's unit bit as soon as the top collects that slice's result
(the run read 0x011 while BUSY was high, 15 times). The RTL keeps each engine's result as it
finishes, which tells software of a failing slice 640 cycles early and changes nothing once
BUSY has fallen, so the specification was settled to the RTL: the unit bit reads 1 from
H+655 (interface specification, BIST). The first slice fault is now polled back to back, so
that this cycle is checked to within one AXI read (6 cycles): 125 polls before H+655 and 114
from it. With H+661 expected in the bench the run failed, as it must.

The run passed on the RTL: ``fault bench: PASS``, 13,627 cycles, 579 AXI transfers.

Mutants
-------

Sign-off's mutant check over the twelve runs of the bench, before (release 1.0's record) and
after (``--only lock,design,bench,mutants,coverage`` at each level, six threads):

===========  =======  =============  =============
Level        Draw     Before         After
===========  =======  =============  =============
prf_top      all      27 of 30       27 of 30
prf_top      control  18 of 20       18 of 20
prf_slice    all      29 of 30       29 of 30
prf_slice    control  14 of 20       14 of 20
===========  =======  =============  =============

The survivors are the same twelve. Each that the fault run can show is kept as a patch in
``tests/mutants`` (nine), and ``make tb-faults-mutants`` applies each to a copy of the RTL and
requires the fault run to end on BENCH FAIL. All nine were caught (first error of each):

=======================================  ======================  ==============================
Patch                                    Sign-off's survivor     First error
=======================================  ======================  ==============================
top_slice_fail_arrival                   top 3                   0x001 where 0x011 expected
top_counter_bit26                        top 15                  CNT_CONFLICT 0x0000_0001,
                                                                 0x0400_0001 expected
slice_bist_last_row_inverted             top 98                  0x011 before H+655
slice_bist_descending_stuck0             top 102                 0x011 before H+655
slice_bist_done_inverted                 slice 23                0x011 before H+655
slice_bist_compare_en_stuck0             slice 92                0x001 where 0x011 expected
slice_bist_last_row_stuck1               slice 97                0x011 before H+655
slice_bist_read_en_read_write_stuck0     slice 98                0x001 where 0x011 expected
slice_bist_done_set_at_start             slice 99                0x011 before H+655
=======================================  ======================  ==============================

Counting these, the top catches 29 of 30 and 20 of 20 control mutants and the slice 30 of 30
and 18 of 20; these are the project's own figures, not sign-off's. Three survivors stay, and
no port or register shows them under the specification: top 2 (an SRAM read enable high
while the core is in reset, which no output uses), slice 96 (the engine's done high out of
reset, cleared by START before the top reads it) and slice 110 (``write_phase`` inverted when
the march finishes, cleared by the next START and unused while idle). With slice 96's patch
(``tests/cases/mutant_slice_bist_done_reset.patch``) the target failed as it must
("fault bench mutants not caught").

The first version of the target built each mutant in Verilator: 22 minutes for the nine
one after the other, 9.5 minutes four at a time, almost all of it C++ compilation. The
simulator compiles and runs the fault run in under 3 seconds, with the same result on the
RTL and on every mutant (the same first error, the same counts of polls), so the target
now runs in the simulator: 23 seconds for the RTL and the nine mutants.
