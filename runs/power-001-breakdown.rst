Power 1: the breakdown before the change
========================================

The grade drew 108.38 mW at the workload in release 2.3, and each slice 23.74 mW. To see
where a slice's logic power goes, the power breakdown (``make power-breakdown-slice``,
``make power-breakdown-top``; ``scripts/power_breakdown.tcl`` and ``.py``) simulates the
sign-off workload (``+test=workload +seed=1``) on the final netlist in the locked
testbench, takes the activity of the bench's workload window (183.4 to 3183.4 ns) as SAIF,
and computes power at TT on the final netlist with the flow's SPEF. The clock part of a
register's internal power is what remains in a second run with its data pins and outputs
held still. A cell with a generated name goes to the unit of the first named cells that its
output reaches. The report fails on a missing, truncated or foreign activity file and on
fewer than 95% of pins annotated; ``make power-breakdown-case`` feeds it all three and sees
each fail:

.. code-block:: text

   FAIL activity scope prf_tb.dut in build/power/cases/scope/activity.saif does not match the netlist's instance prf_tb.dut.u_slice0
   FAIL activity file build/power/cases/truncated.saif ends inside 6 open groups (truncated)
   FAIL activity annotates 28590 of 56689 pins (50.43%), under 95%

Release 2.1's slice
-------------------

Every one of the slice's 56,689 pins was annotated. The total came to 23.918 mW against
sign-off's 23.737 mW (+0.76%); the flow's SPEF holds about 6% more net capacitance than
sign-off's extraction, which shows in switching (+2.4%) and clock (+2.5%).

======================================  =======  ======
Group                                   mW       share
======================================  =======  ======
clock network                           4.250    17.8%
  register clock pins                   2.673
  clock nets                            1.128
  buffers                               0.449
register data                           2.951    12.3%
combinational logic                     4.049    16.9%
hold buffers                            0.320    1.3%
SRAMs (1.412 mW each, and output nets)  11.852   49.6%
ports                                   0.496    2.1%
======================================  =======  ======

=================================================  =======
Unit                                               mW
=================================================  =======
write-back stages                                  3.818
crossbar and operand registers                     3.695
read data registers                                2.019
bank glue                                          0.844
BIST                                               0.551
north registers                                    0.336
spare cells                                        0.172
=================================================  =======

Release 2.3's top
-----------------

42,969 of 43,030 pins were annotated (99.86%; the rest lie behind the AXI clock gate). The
total came to 108.498 mW against 108.379 mW (+0.11%); the top's switching reads 23% over
sign-off's, 0.67 mW of it on the top's wires driven by slice outputs, which sign-off's
instance table counts nowhere. The top's own logic drew 14.8 mW of it: SRAMs 4.39 mW,
clock network 2.65 mW, combinational logic 3.89 mW, ports 2.07 mW, register data 0.99 mW;
the mask bypass stages 1.02 mW.

The order of the work
---------------------

The write-back stages are the largest unit, and a stage's data does not change as it ages,
so holding stages 3 and 4 in place came first (run record Power 2). The clock network is
next, most of it at the registers' clock pins, which the held stages also reduce; the
tree's own cells are 0.45 mW. Then combinational logic and hold buffers, through Vt and
sizing recovery and the hold margins (run record Power 3). Left for later, with estimates: the
top's mask bypass stages held in place as the slice's are (one bus of 64 bits, so about a
quarter of the slice's saving, 0.17 mW), a tree for the slice that balances the gates
without a fourth level (the extra level's cells draw about 0.12 mW), and placement that
weighs the crossbar's busiest nets by their activity, which the placer cannot do today (no
estimate).
