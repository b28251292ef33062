Speed grade 1: the first run at 1.0 GHz
=======================================

The first run of the 1.0 GHz grade took release 1.2's sources (the release RTL with ECO 1's
patch) and the release's flow scripts as they were, with only the grade's constraints
(core clock 1.000 ns, AXI clock 2.000 ns with 800 ps budgets, the core ports' 640, 530 and
590 ps kept) and the SRAM and slice power scaled by 1000/850. It was built at commit
7eada89 and, for the tables below, again from the commit after it with the top's flow
constraints set back to the functional ones (``make g1-layout
G1_TOP_SDC=constraints/prf_top_1ghz/func.sdc``), which gives the same run.

Synthesis and placement
-----------------------

Synthesis gave the slice 9,413 cells and 2,390 flops (release 9,411) and the top 5,326
cells and 1,381 flops (ECO 1's resynthesized top 5,282). The slice's floorplan stage put
the netlist in the release's outline at 48.00% (row G3 of the plan review), the same as the
release, since the cell area barely moved:

.. code-block:: text

   die 129.546 x 62.640 um, core 125.226 x 58.320 um, cells 1632.6 um2, macros 1872.6 um2
   utilization 48.00% of the core in cells and macros, band 47% to 49%

At placement the slice's flow, which times the functional and capture paths together,
read -16.6 ps; the top's flow, which times the functional mode only, read +126.1 ps.
Sign-off's early check passed on the placed slice (lock, placement, exceptions,
constrained, sdc: 5 passed) and on the synthesized top (4 passed).

Path classes
------------

``make g1-path-classes`` puts each endpoint's worst setup path at SS in a class by its
start and end and gives the period that each class reaches (the period less its worst
slack). At placement the wires are estimates and the clocks ideal; the flat design is
both levels' placed netlists with their estimated parasitics.

.. list-table:: Period reached at placement, ps
   :header-rows: 1

   * - Class
     - Slice func
     - Slice capture
     - Top func
     - Top capture
     - Flat func
     - Flat capture
   * - BIST compare
     - 744
     - 1,018
     - 862
     - 1,119
     - 862
     - 1,119
   * - Grant in R+1
     -
     -
     - 834
     - 834
     - 834
     - 834
   * - Crossbar
     - 821
     - 821
     -
     -
     - 821
     - 821
   * - Core ports, operands out
     - 835
     - 835
     - 804
     - 804
     - 810
     - 810
   * - Core ports, results in
     - 765
     - 765
     - 844
     - 844
     - 844
     - 844
   * - Core ports, requests in
     - 435
     - 435
     - 804
     - 804
     - 804
     - 804
   * - SRAM inputs (BIST and write port)
     - 803
     - 803
     - 713
     - 713
     - 798
     - 798
   * - AXI and its reset
     -
     -
     - 798
     - 798
     - 798
     - 798
   * - Memory bypass (capture only)
     -
     - 739
     -
     - 700
     -
     - 739
   * - Broadcast to slice 3
     -
     -
     - 633
     - 633
     - 575
     - 575
   * - SRAM read
     - 431
     -
     - 462
     -
     - 462
     -

The routed first build gave the same picture. Sign-off's slack, clocks and electrical
checks passed on the slice (setup +86.5 ps, hold +12.2 ps) and failed on the top at one
endpoint in capture:

.. code-block:: text

   fail setup/capture/SS: -0.08599 ns (at least 0), u_mask.u_bist.active_q$_SDFFE_PP0P_/QN
     to u_mask.u_bist.fail_q$_SDFF_PP0_/D; 1 of 4233 endpoints miss

The own flat timing on the routed views read +66.6 ps in func, -120.9 ps in capture (the
same path) and +67.1 ps in shift at SS, and 5.9 ps of hold at FF in func and capture. The
grant reached 831 ps and the broadcast into slice 3 661 ps in the flat design (row G5: flat
slack +169.1 and +338.7 ps).

Cause
-----

Every functional class fits 1.0 ns, with 138 ps or more to spare at placement and +66.6 ps
in the routed flat design. The one miss
is a capture-only path: the mask BIST's compare of the memory bypass data, which in test
mode replaces the mask SRAMs' read data, from ``u_mask.u_bist.active_q`` through the data
select, the 64-bit compare and its AND tree into ``fail_q``. In func it reaches 862 ps. The
top's synthesis and layout read the functional constraints, in which ``test_mode`` is held
low, so no step of the flow ever saw this path: it was mapped for area and never repaired
(all RVT cells, twenty stages). The slice's flow already leaves ``test_mode`` free, and its
own BIST compare, at 1,018 ps on the placement estimates, was repaired to 952 ps by the
routed stages. The fix is therefore in the top's flow constraints and not in the design
(Speed grade 2).

Not run in this run: sign-off's function, decks and power checks (they followed on the
fixed layouts), and no mutants.
