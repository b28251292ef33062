Own checks
==========

Svir-PRF is signed off by the sign-off command at both levels. Some of its targets are
not measured there: the scan chains and their shift, the reset state of the control
outputs, BIST on the final netlists, hold buffer and SLVT shares, the staggered shift
edges, supply drop in shift and timing across the hierarchy. The project's own checks in
``mk/checks.mk`` cover these. Each one fails on a missing view, a line it cannot read, a
crash or a time-out, and each was seen to fail on a bad input kept under ``tests/cases``.

``make own-checks`` runs all of them and lists those that failed. They read the final
views that the flow writes (``build/prf_slice/final``, ``build/prf_top/final``, the
slice's views in ``build/prf_slice/views`` and the stage logs in each level's ``pnr``
folder). ``CHECK_VIEWS=placed`` makes them read earlier stages instead: the placed
levels, with parasitics estimated from the placement, and the clock tree stage for hold
buffers, shift edges and the top's supply drop. The flow's outputs are never
prerequisites of a check, so a check never starts a layout run. ``make check-cases`` runs
every check on its bad input. Thread counts are pinned by ``CHECK_THREADS`` (4 to 8, default 8), and every
run has a time limit (``SIM_TIMEOUT``, ``SESSION_TIMEOUT``, ``SCRIPT_TIMEOUT``). Scratch
files go to ``build/checks``.

=======================  ======================================================  ================================
Target                   What is checked                                         Limit
=======================  ======================================================  ================================
``check-x``              no control output unknown after the shortest resets     none unknown
``check-chains``         chain lengths, balance, crossings, ring, synchronizers  800 flops, 5%, later to earlier
``check-shift``          flush, load, capture and unload through every chain     every bit in order
``check-bist-netlist``   BIST of all 34 SRAMs over AXI4-Lite on the netlists     done, no fail
``check-hold-buffers``   area of the cells that hold repair added, each level    under 8% of cell area
``check-slvt``           SLVT cells, each level                                  at most 25% of cells
``check-shift-edges``    rising edges of the five shift clocks, SS and FF        at least 1.5 ns apart
``check-ir-shift``       static drop in shift, each rail                         1.8% top, 0.6% slice
``check-flat-timing``    setup and hold of the flat design, every mode, SS, FF   setup >= 0, hold >= 5 ps at FF
``check-faults``         the fault bench on the RTL, then on each mutant of      passes on the RTL, every
                         ``tests/mutants``                                       mutant caught
=======================  ======================================================  ================================

Fault bench
-----------

``check-faults`` runs ``make tb-faults-mutants`` (``mk/tb.mk``). The fault bench
``tb/prf_tb_faults.sv`` wraps the testbench, plants stuck bits and a coupling fault in the
SRAM models of slice 0 and of the mask copies and loads the counters near their top; the
run ``+test=faults`` checks BIST_STATUS, STATUS and the counters over AXI4-Lite against the
specification (specification, Fault run). It reaches inside the design, so sign-off's bench
can't run it. It must pass on the RTL, and then end on BENCH FAIL on every mutant kept as a
patch in ``tests/mutants``: the survivors of sign-off's mutant draw that a defective SRAM or
a loaded counter shows (run record Surviving mutants and the fault bench). It runs on the
RTL only, in the simulator, four states (about 25 seconds with the nine mutants). On the
ECO's views (``make own-checks-eco1``) its place is taken by ``eco1-check-faults``
(``mk/eco_tb.mk``), which runs the patched fault bench on the patched copy and then on each
mutant patch applied to that copy, and the floorplan check (``check-floorplan-eco1``) runs on
the ECO's final DEF as well.

X check
-------

``scripts/sim/x_check_tb.sv`` starts ``prf_top`` in four states from X with ``clk``
running at 1176 ps and ``clk_axi_en`` high in every other cycle. ``rst_n`` and
``axi_rst_n`` are low from the first cycle and are released after their shortest lengths,
16 core cycles and 2 AXI cycles. Data inputs hold random known values and every valid is
low. After release the testbench sends requests, mask requests and write-backs and reads
ID, CONFIG, STATUS and BIST_STATUS. At every falling clock edge the AXI ready and valid
outputs are checked from the release of ``axi_rst_n`` on, and ``ready``, ``replay`` and
``mask_replay`` from the release of ``rst_n`` on. ``ready`` must rise within 12 cycles.
The run is made for both phases of ``clk_axi_en``, on the RTL and on the netlists of both
levels (the slice's four times under the top's) with the kit's cell models and no timing.

The control outputs are those that the scheduler or the AXI master acts on in every cycle
without a qualifier, so an unknown value there becomes a random decision:

=================  ================================================================
Output             Why it is a control output
=================  ================================================================
``ready``          gates every request, mask request and write-back of the cycle
``replay``         read by the scheduler for each request made two cycles before
``mask_replay``    as ``replay``, for mask requests
``axi_awready``    AXI handshake
``axi_wready``     AXI handshake
``axi_arready``    AXI handshake
``axi_bvalid``     AXI handshake
``axi_rvalid``     AXI handshake
=================  ================================================================

``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` are qualified by their valid, so they are
checked only while it is high. The operands and mask operands mean something only for a
granted request, and the register contents are undefined after a core reset until written.
``scan_out`` is strobed only in shift.

Chain check and chain definition
--------------------------------

``scripts/check_chains.py`` traces the chains of one level from its stitched netlist or
DEF, as the stitcher leaves them: from each ``scan_in`` port through repeaters to a scan
input, and from each scan cell's output to the next one, up to a ``scan_out`` port. At the
top a slice instance is passed by its own chain definition, so the slice is checked first.
The shift group of a register is the stagger gate that its clock comes from, through the
tree. The check fails when any of these is found:

- a chain that forks, stops before a scan output or leaves at another index than it entered
- a chain of more than 800 flops
- chains of the top, each counted whole with its slice segments, that spread by more than
  5% of the longest
- a chain that crosses from an earlier shift group to a later one (the pulse order is
  top, slice 0, slice 1, slice 2, slice 3)
- a scan cell on no chain, or a flop left plain
- ring counter flops (``u_clocks.ring_q*``) that are scanned, or fewer or more than five
- a chain that ends on a synchronizer's first stage

Synchronizers are found as the RTL's modules named ``*sync*`` and their instances, the
netlist's modules of such a name, and instance names holding ``sync``. The design has none
today, and the check says so.

Each run writes the level's chain definition, which is the hand-off view of the chains.
It is plain text, one line an element, in shift order from the scan input:

.. code-block:: text

   level prf_top
   groups top slice0 slice1 slice2 slice3
   chain 12 scan_in[12] scan_out[12] 731
   segment u_slice3 3 182 slice3 0
   segment u_slice2 3 182 slice2 0
   segment u_slice1 3 182 slice1 0
   segment u_slice0 3 182 slice0 0
   cell g_port[0].u_port.rd_en_q[1]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R top 0
   ...
   end 1

``chain`` gives the index, the ports and the length in flops. ``cell`` gives an instance,
its cell, its shift group and the inversion (0 or 1) between the previous element's output
and this cell's scan input, a preceding cell's QN included. ``segment`` stands for a chain
of a hardened block, by instance, block chain and length, with the inversion up to the
block's scan input. ``end`` gives the inversion from the last element's output to the scan
output. A slice's definition has cells only.

Shift simulation
----------------

``scripts/sim/shift_tb.sv`` runs the netlists of both levels from X with the tester clock
at 2.0 ns. The stagger gates and the ring counter of the design make the five shift
clocks. ``test_mode`` is high, and ``scan_en`` is high in shift and low in capture. Scan inputs
change and scan outputs are strobed between slice 3's pulse and the next top pulse. The
chains are traced again from the simulated netlists, and ``scripts/shift_patterns.py``
turns both levels' definitions into a table of cells and a list of the cells' outputs for
the testbench. Each of two tests shifts random data through every chain for the longest
chain's length and eight rounds more, and checks every scan output against the input that
many rounds before (flush). It then checks the value held by every cell (load), pulses all
groups twice in the first test and once in the second (capture), records every cell, and
shifts the chains out while checking that the recorded values leave in order, last cell
first (unload). In every round each slice's clock pin must pulse once, in order, and in
capture all of them together. A test fails if no cell changes in capture or any scan cell
holds an unknown value after a capture, since such a cell loses its bit in every pattern.

The chains are read from the final netlists as the flow stitched them; with
``CHECK_VIEWS=placed`` they are read from the placed levels, which the flow stitches at
placement.

BIST on the netlists
--------------------

``scripts/sim/bist_tb.sv`` resets both levels' netlists, writes START to BIST_CTRL and
polls BIST_STATUS until DONE is set and BUSY clear. The clean run, with the SRAM models of
``macros/``, must end with no fail bit. The check then gives each of the 34 SRAMs in turn
a stuck-at-1 bit (row 5, bit 17) in a scratch copy of its model, and each run must end
with FAIL and exactly the fail bit of that SRAM's slice, or the mask bit.

Hold buffers and SLVT
---------------------

``scripts/check_cells.py`` counts the standard cells of a level's DEF or netlist, without
well taps, fillers and decaps. A hold buffer is a cell named in the slice flow's hold cell
lists (``hold_cells_*.txt``) or named ``hold*``, as the router's hold repair names its
buffers. The logs of the stages that repaired hold give the number inserted, and the check
fails when no such cell is found against a nonzero count, or more are found than were
inserted. SLVT cells are those whose name ends in ``_SL``, and the share is by count.

Shift clock edges
-----------------

``scripts/shift_edges.tcl`` reads the top's final DEF and SPEF with the slices' views,
at SS and FF, and the shift constraints with propagated clocks. The arrival of each shift
clock at its stagger gate's output is its ideal edge plus its source latency, early and
late. The gap from each group's latest edge to the next group's earliest, slice 3 to the
top of the next round included, must be at least 1.5 ns. The same is checked at the
registers, with the slices' trees from their views, because the gates' outputs leave out
the trees after them.

IR drop in shift
----------------

``scripts/ir_shift.tcl`` runs the flow's grid analysis on a level with the shift
constraints and the activity of ``scripts/shift_activity.tcl``: every flop output toggles
at 0.5 per pulse of its group, at 100 MHz, and so do the scan inputs. The slice's other
inputs come from the top's registers, which shift too, so they toggle alike. The top's
functional inputs are held. The SRAMs draw what their typical view gives at that activity.
The slice is analysed first with its supply fed at its pins, and each slice instance of
the top then draws the slice's shift power. The worst drop of every instance pin on each
rail is taken against the SS supply of 0.63 V, and the limits are the top's 1.8% and the
slice's 0.6% of the 3% drop.

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's netlist with the slice's netlist under each of
its four instances, reads each slice's SPEF by instance (``read_spef -path u_sliceK``) and
the top's SPEF, and times each mode (func, capture, shift) at SS and FF in a session of its
own in the router's timer, with propagated clocks once the trees exist. The constraints are
read after the parasitics, as sign-off reads them, because the port budgets count from the
clock arrivals at the registers. It fails on
negative setup or hold slack at either corner, on hold slack under 5 ps at FF
(``FLAT_HOLD_FLOOR_PS``), which covers the difference between the slices' views and the
flat design, and on any loaded, switching net without
parasitics. Nets without loads and tie cells' nets are counted apart. It reports the worst
setup path at SS and the worst hold path at FF by start and end, and outside shift the
broadcast from ``g_port[3]`` into ``u_slice3`` and the grant path, from the arbiter's
request registers (``u_arbiter``) to any endpoint. In shift it reports the scan inputs fed
across each crossing of shift groups that the chains make (``FLAT_CROSSINGS``: slice 3 to
slice 2, slice 2 to the top, slice 1 to slice 0, slice 0 to the top). It fails when the
broadcast, the grant path or a crossing is missing. With
``CHECK_VIEWS=placed`` the parasitics are estimates from the placement and the clocks are
ideal.

Bad inputs
----------

``make check-cases`` passes only when each check fails on its case for the reason given.

==================================  ======================  ================================================
Case under ``tests/cases``          Check                   Failure it must show
==================================  ======================  ================================================
``x_ready_unknown.sed``             X check (RTL)           ``ready`` unknown after ``rst_n`` rises
``chains_bad_top.v``                chain check             slice 0 to slice 1, ring scanned, plain flop,
                                                            chain ending on a synchronizer's first stage
``shift_swapped_cells.awk``         shift simulation        load and unload mismatches
``bist_stuck_bit.sed``              BIST                    fail bit of slice 2 in a run that expects none
``cells_bad.def``                   hold buffers, SLVT      70.6% hold buffer area, 33.3% SLVT
``shift_edges_close.sdc``           shift edges             slice 0 under 1 ns after the top
``ir_shift_storm.tcl``              IR drop in shift        slice drop over 0.6%
``spef_drop_nets.awk``              flat timing             nets without parasitics
``mutant_slice_bist_done_reset``    fault bench mutants     the patch's mutant survives: the fault run
                                                            passes
==================================  ======================  ================================================

``make eco1-cases`` does the same for the steps of ECO 1: the cone script
(``scripts/eco_cone.py``) must stop when the new netlist is the release's own synthesized
top, which changes no register, macro input or output, and ``eco1-check-faults`` must fail
on ``mutant_slice_bist_done_reset`` applied to the patched copy. Both failed as they must.
The patched bench's own bad inputs are in the run record ECO 1 (``make eco1-tb-base``).

Results
-------

The figures below come from ``make own-checks-eco1`` on release 3.2's 850 MHz views: the
slice and the top with ECO 1, whose RTL checks read the patched RTL and whose fault bench is
the patched one with the nine mutant patches applied to the patched copy (run records Tie
orders per bank and Release 3.2). Every check passed.

====================  ========  ============================================================
Check                 Result    Figures
====================  ========  ============================================================
X, RTL and netlists   pass      both AXI phases, 136 and 134 cycle checks each
chains, slice         pass      chains of 729, 729, 729 and 203 flops, no synchronizers
chains, top           pass      12 chains of 729, two of 739 and one of 740, spread 1.5%,
                                5 ring flops unscanned
shift simulation      pass      15 chains, 10,966 cells, load, two-pulse and one-pulse
                                capture with every cell known, unload
BIST, netlists        pass      clean run without fail, all 34 stuck bits found
hold buffers          pass      slice 4.28%, top 3.37% of cell area
SLVT                  pass      slice 0.02%, top 0.22% of cells
shift edges           pass      at least 1.91 ns apart
IR drop in shift      pass      slice 0.20% VDD, 0.23% VSS, top 0.86% and 0.99%
flat timing           pass      func: setup 193.4 ps at SS, hold 12.9 ps at FF; capture:
                                setup 93.4 ps, hold 12.9 ps; shift: setup 46.1 ps, hold
                                14.7 ps
fault bench           pass      patched bench; 9 of 9 mutant patches caught on the patched
                                copy
floorplan, ECO 1      pass      the floorplan check on the ECO's final DEF: 16 items, pin
                                sides, SRAMs, slices, channels, broadcast band
====================  ========  ============================================================

The drop in shift counts each flop at an activity of 0.5 a pulse at 100 MHz and the SRAMs
at their typical view, so it is an estimate. The top's grid joins every supply shape of
the slices (run record Top grid on the slices' supply stubs), and the analysis reports no
unjoined metal.

1.0 GHz speed grade
-------------------

``make g1-own-checks`` runs the same checks on the views of the 1.0 GHz grade
(``mk/grade_checks.mk``), which ``make g1-layout`` builds in ``build/1ghz``. The checks
never start that build, so a missing view fails its check. Scratch files go to
``build/1ghz/checks``. ``make g1-own-checks-placed`` reads the placed levels instead, as
``CHECK_VIEWS=placed`` does for the release, so the flat timing can be read before routing.

The checks take the grade's inputs in place of the release's:

=====================================  ==========================================  ===========================================
Input                                  Release                                     1.0 GHz grade
=====================================  ==========================================  ===========================================
settings (placed views, drop, edges)   ``flow/prf_slice.vars.tcl``,                ``flow/prf_slice_1ghz.vars.tcl``,
                                       ``flow/prf_top.vars.tcl``                   ``flow/prf_top_1ghz.vars.tcl``
constraints (flat timing, drop,        ``constraints/prf_slice``,                  ``constraints/prf_slice_1ghz``,
edges)                                 ``constraints/prf_top``                     ``constraints/prf_top_1ghz``
RTL of the x and chain checks          ``rtl``                                     ``build/1ghz/src/rtl`` (release RTL with
                                                                                   ECO 1)
fault bench and mutants                ``make tb-faults-mutants``, 1.176 ns        ``g1-check-faults``, the patched bench on
                                                                                   the grade's copy, 1.0 ns
floorplan check                        ``make check-floorplan`` (placed slice)     ``check-floorplans``: placed slice, placed
                                                                                   top and final top
=====================================  ==========================================  ===========================================

The floorplan check reads the grade's settings, which keep the release's outline and its
47% to 49% band. With ``CHECK_VIEWS=placed`` the final top is left out.

Two things are the same for both grades. The x check and BIST run without timing, with
the core clock at 1176 ps, so the core period does not enter them, and the shift
simulation runs at the tester's 2.0 ns, which the grade keeps. The drop in shift takes each SRAM's power from the kit's SRAM view at the shift
activity, and each slice of the top draws what the slice's own shift run found. The planned
SRAM and slice powers of the settings (1.412 mW, 2.118 mW and 32.9 mW in the grade) are
those of the flow's drop estimate at the peak workload, and they do not enter this check.

``make g1-check-cases`` runs the checks that take the grade's files on bad inputs with
those files:

=====================================  ======================  ================================================
Case                                   Check                   Failure it must show
=====================================  ======================  ================================================
``x_ready_unknown.sed`` on the         X check (RTL)           ``ready`` unknown after ``rst_n`` rises
grade's copy
``shift_edges_close.sdc`` on the       shift edges             slice 0 under 1 ns after the top
grade's shift constraints
``ir_shift_storm.tcl``                 IR drop in shift        slice drop over 0.6%
``spef_drop_nets.awk`` on the          flat timing             nets without parasitics
grade's slice SPEF
``floorplan_grade_utilization.tcl``    floorplan check         utilization set to 50%, 48% specified
``mutant_slice_bist_done_reset``       fault bench mutants     the patch's mutant survives on the grade's copy
=====================================  ======================  ================================================

Each of them failed as it must at commit 0892511, on the grade's first build.

The grade's first build, from ``make g1-layout`` and not yet closed for timing, failed
flat timing in capture (-120.9 ps at SS, inside the mask BIST from
``u_mask.u_bist.active_q`` to ``u_mask.u_bist.fail_q``) and the floorplan check of its
final top, which then followed only one buffer from a port to its slice pin, while the
routed hold repair had put a second one behind 336 operand ports (run record Speed grade 1).
The check now follows a line of up to four buffers, and the top's flow times the capture
paths (run record Speed grade 2). Every check passed on the layouts of run record Speed
grade 3, and again on the grade's base with spare cells (run record Spare cells 1), whose
figures the table gives:

====================  ========  ============================================================
Check                 Result    Figures
====================  ========  ============================================================
X, RTL and netlists   pass      both AXI phases, 134 and 136 cycle checks each
chains, slice         pass      chains of 739, 739, 739 and 207 flops, no synchronizers
chains, top           pass      12 chains of 739, one of 740 and two of 741, spread 0.3%,
                                5 ring flops unscanned
shift simulation      pass      15 chains, 11,090 cells, load, two-pulse and one-pulse
                                capture with every cell known, unload
BIST, netlists        pass      clean run without fail, all 34 stuck bits found
hold buffers          pass      slice 3.08%, top 7.15% of cell area
SLVT                  pass      slice 0.10%, top 3.10% of cells
shift edges           pass      at least 1.91 ns apart
IR drop in shift      pass      slice 0.20% VDD, 0.23% VSS, top 0.87% and 0.99%
flat timing           pass      func: setup 77.3 ps at SS, hold 7.0 ps at FF; capture:
                                setup 21.9 ps, hold 7.0 ps; shift: setup 118.8 ps, hold
                                13.3 ps; grant +81.4 ps, broadcast into slice 3 +350.7 ps
fault bench           pass      patched bench at 1.0 ns, 13,727 cycles, 583 AXI transfers;
                                9 of 9 mutant patches caught on the grade's copy
floorplan             pass      placed slice 24 of 24, placed top and final top 16 of 16
spare check           pass      slice 17 clusters, 1.91%; top 25 clusters, 2.51%; every
                                spare where the floorplan put it (Spare check below)
====================  ========  ============================================================

With release 2.0's hold margins at the top, the base with spare cells first failed flat
timing in func and capture (3.1 ps at FF, from ``req_tag[36]``), which the deeper hold
repair of run record Spare cells 1 mended.

The widened floorplan check was run on release 1.2's final top too, which passes it as
before (4,096 ports level with their slice pins). ``make g1-check-cases`` also moves
``opnd_data0[255]`` of the grade's final top 5 um north (``tests/cases/def_move_port.awk``),
and the check fails on that port alone (5.0 um off).

Spare check
-----------

``make g1-check-spares`` checks the spare cells of the grade's final slice and top
(``scripts/check_spares.py``), each against its floorplan DEF. It reads the DEFs and the
LEFs only, and writes its logs to ``build/1ghz/checks/spares``. The radii, the reach of the
AXI clock and the share limit are variables of ``mk/spare_checks.mk``, kept apart from the
flow's settings so that the check doesn't take its rules from what it checks.

==============  ==========================================================================
Item            Passes when
==============  ==========================================================================
clusters        every cluster has all its roles on the planned cells, in its region
ties            every spare input is on its own cluster's TIEHI or TIELO net (NAND2,
                AOI22 and AO22 high, the rest low), each tie net has one driver and serves
                its cluster only, and no spare pin is on a supply net
scan            each spare flop has SE on the scan enable (an even number of inversions)
                and SI on a chain
outputs         every spare output is open, but for the flops' QN, whose net leads only to
                scan inputs or a scan output
flop_clocks     each spare flop's clock traces back to ``clk`` in the slice; at the top to
                the top's gate, or to the AXI gate for a cluster within 25 um of the AXI
                pins' centroid; both flops of a cluster on one clock
coverage        every site of each region within its radius of a complete cluster's centre
                (20, 25 and 35 um), computed exactly row by row
share           spare cell area at most 3% of the level's standard-cell area (fill and taps
                left out)
count           the same spares as the floorplan DEF, by name
placement       each spare FIXED on the cell, place and orientation of the floorplan
==============  ==========================================================================

Anything that can't be read, a level without a spare, or a region without a cluster
fails the check. ``make g1-check-spares-placed`` runs it on the placed slice, where the
flops still hang on the clock port's net, and ``make g1-spare-cases`` runs it on bad
inputs, each a small edit of a real DEF, and passes only when each fails on the item
named and on no other. CI runs both on the placed slice.

===================================  ====================================  ====================
Case                                 Edit                                  Fails on
===================================  ====================================  ====================
no_spare                             every spare removed                   input
hole                                 cluster s08 removed                   count, coverage
supply                               an inverter input moved to VSS        ties
other_tie                            a NAND2 input on another cluster's    ties
                                     TIEHI
clock                                a flop's CLK on ``rst_n``             flop_clocks
output                               an XOR2 output on ``rd_en[0]``        outputs
moved                                an AOI22 moved by four sites          placement
resized                              the BUFx2 swapped for a BUFx4         clusters, placement
scan_enable                          a flop's SE on ``rst_n``              scan
share                                the placed slice against a 1% limit   share
slice_gate (top)                     a top-region flop on slice 1's gate   flop_clocks
axi_clock (top)                      the AXI cluster's flop on the top's   flop_clocks
                                     clock
===================================  ====================================  ====================

The two top cases edit the final top and run only where it exists, so CI runs the slice's.
The check lets the scan enable pass pairs of inverters, which the placed slice's repair
put into its tree, and lets chains pass buffers and inverters without tracking their
polarity.

ECO 2's views and steps
-----------------------

``make own-checks-eco2`` runs the grade's checks with the top's final views and database
taken from ECO 2 (build/eco2) and the RTL checks on ECO 2's patched sources. The x check
reads ID back as 0x5052_4602 there (``X_ID_VALUE``) and BIST_STATUS with REFUSED known
after both resets; the shift simulation runs through every chain, where the spare flop
that holds ``refused_q`` now captures function; the fault bench and its mutants run on the
patched copy (``eco2-check-faults``); the floorplan check reads the ECO's final DEF
(``check-floorplan-eco2``); and the spare check (``eco2-check-spares``) is given the
ECO's list of used spares (``--used``). A used spare is then held to other rules:

==============  ==========================================================================
Item            Passes when, for a used spare
==============  ==========================================================================
ties            at least one input has left the ties, none is on a supply net, and a spare
                that keeps every input on its ties is not listed as used
outputs         its output drives a net with a load; a used flop's QN still reaches a chain
used            lists the used spares by cluster and counts them (always passes)
==============  ==========================================================================

Every other spare and item is checked as on release 2.1, and two notes give the coverage
that the clusters which the change did not touch still leave in each region.

The ECO's own steps fail on bad inputs. ``make eco2-cone-cases`` gives the cone step the
grade's own synthesized netlist (no changed sink), a budget of one conflict per proof
(undecided), a netlist with a cell that no Liberty file has, and one with a renamed
register. ``make eco2-cases`` gives the spare assignment a tap budget of 5 fF, the
pre-route timing table a new path with negative setup, and the spare check the ECO's layout
without its list of used spares and with a list that names a spare still on its ties.
``make eco2-route-cases`` gives the wiring comparison a bound under the trial's count and
the splice a DEF whose other nets were rerouted. ``make eco2-tb-base`` runs the ECO's bench
on release 2.1's grade sources, where it must fail at the REFUSED and ID checks. Each of
these failed as it must (run record ECO 2).

The second base's views and checks
----------------------------------

``make own-checks-b2`` runs the grade's checks with the top's final views and database
taken from the grade's second top base (build/base2). The base carries release 2.2's
function, so the RTL checks read ECO 2's patched sources, the x check reads ID back as
0x5052_4602 (``X_ID_VALUE``) and the fault bench and its mutants run as
``eco2-check-faults``. The floorplan check reads the base's placed and final DEF, and the
spare check runs with no spare used. Two checks are added: the clock insertion with its
group means and limits (``b2-clock-insertion``), and hold by class (``b2-hold-classes``).

The base's recovery targets are limits of its checks. Those of the top differ from the
grade's as below. Flat hold at FF keeps its floor of 5 ps, and the slice keeps the grade's
limits, since its views are release 2.1's.

==============================  ===================  ==============================================
Check                           Grade                Second base
==============================  ===================  ==============================================
hold buffers, top               under 8%             at most 4.9% of cell area
SLVT, top                       at most 25%          at most 0.5% of cells
flat setup at SS                at least 0           func 67.3 ps, capture 21.896 ps, shift 108.8 ps
                                                     (``FLAT_SETUP_FLOORS``)
==============================  ===================  ==============================================

The clock insertion report now gives the mean arrival of each group of sinks, taking each
sink midway between its early and late arrival, and each slice's and all four slices'
difference to the mean of the top's core clock registers (the top registers and the ring
counter). Where ``ALIGN_LIMIT_PS`` is set, a difference over it fails the report, and
``b2-clock-insertion`` sets 4 ps at FF and 10 ps at SS. It was seen to fail on release 2.1's
grade, where the slices read -16.2 ps at FF (run record Clock alignment 1), and on an
alignment run, where slice 3 read +4.9 ps at FF (run record Clock alignment 2).

Hold by class
-------------

``scripts/hold_classes.tcl`` times hold at FF in the functional mode twice on the same
parasitics, each in a session of its own: once as the top's own timing sees it, with the
slices as their FF models, and once flat, with both levels' netlists and each slice by its
own parasitics. ``scripts/hold_classes.py`` then sets the worst end of each class in one
view against the other:

==========================  ===========================================================
Class                       Paths
==========================  ===========================================================
``requests``                from the ports ``req_*``
``mask_requests``           from ``mask_req_*``
``results``                 from ``wb_*``
``mask_results``            from ``mask_wb_*``
``rst_n``                   from ``rst_n``
``clk_axi_en``              from ``clk_axi_en``
``axi_inputs``              from the AXI input ports ``axi_*``
``sliceK_result_pins``      into slice K's west-edge inputs, ``wb_data0`` and ``wb_data1``
``sliceK_north_pins``       into slice K's north-edge inputs but ``clk``
==========================  ===========================================================

Flat paths into a slice pass through its hierarchical pin to the slice's registers, and
top paths end at the slice pin. The check fails on a class whose worst end differs by
more than 5 ps between the views (``HOLD_CLASSES_LIMIT_PS``), on a class with no path, on
a missing file or verdict, and on a line it cannot parse.

It has two bad inputs. ``make hold-classes-case`` makes slice 0's clock wire 8 ps late in
the flat session only (``tests/cases/hold_classes_slice_clock.sdc``), and the check must
fail on slice 0's classes and on no class whose worst end lies elsewhere. On the final
base it failed on both of slice 0's classes, 7.0 ps apart, and on no other. Release 2.1's grade is the other bad input. ``make g1-hold-classes-report`` must
see the check fail there on every core clock class, which reads 13.4 to 13.9 ps worse
flat, while the AXI class reads the same (run record Clock alignment 1), and it did.

The grade's new bases
---------------------

The second slice base and the third top base (``prf_slice_1ghz_base2``,
``prf_top_1ghz_base3``) are checked together by ``make own-checks-b3``: the x check, chains,
the shift simulation, BIST on the netlists, shift edges, drop in shift and flat timing as
for the releases, with flat setup at SS held to 40 ps in every mode and flat hold at FF to
5 ps; hold buffers at most 3.1% of the slice's cell area and 4.9% of the top's, and SLVT at
most 0.5% of the cells of each; the floorplan and spare checks on both levels; the top's
clock insertion with the alignment limits of 4 ps at FF and 10 ps at SS; hold by class;
and the fault bench on the new sources (``make s2-check-faults``: a clean run, then each
kept mutant must fail). Four checks are new.

**Slice clock groups.** ``make s2-clock-groups`` (``scripts/slice_clock_groups.tcl``) reads
the final slice with its SPEF, finds the registers behind each clock gate through the
tree's buffers and inverters, and compares the mean late and early clock arrival of those
registers with the rest's, at FF with a limit of 10 ps and at SS with 15 ps. It fails on a
design without a gate, on an empty group and on a register with no arrival.

**The top's own power.** ``make b3-top-power`` (``scripts/top_power.py``) subtracts four
times the slice's sign-off power from the block's and holds the rest to release 2.3's
13.4314 mW. It fails on a report without ``power_mw``. ``make b3-top-power-case`` runs it on
release 2.3's own reports with a limit 1 mW lower, where it must fail.

**The proof.** ``make s2-proof`` proves the new slice RTL equal to the released one at its
ports (run record Power 2), and ``make s2-proof-case`` must see it fail on a copy with one
operand's select conversion wrong. Only SBY's pass line passes; a time-out, an error or an
undecided proof fails.

**The power breakdown.** ``make power-breakdown-slice`` and ``make power-breakdown-top``
(``s2-power-breakdown`` and ``b3-power-breakdown`` for the new bases) report power by group
and by unit (run record Power 1), and ``make power-breakdown-case`` must see them fail on an
activity file of the wrong scope, a truncated one and one with half the nets missing.

**Release 3.0.** On the bases laid out again with the tie order, ``make own-checks-b2``
passed every check: flat setup at SS 102.6, 21.9 and 131.2 ps and flat hold at FF 7.4 and
7.8 ps, hold buffers 2.62% and SLVT 0% of the top, the slices 0.3 ps ahead of the top's
mean at SS and FF, and hold by class within 0.81 ps. ``make own-checks-b3`` passed every
check but the top's own power, 13.547 mW against 13.431 mW (run record Tie order): flat
setup at SS 61.2, 43.2 and 114.3 ps, flat hold at FF 6.6 and 7.7 ps, hold buffers 3.18% and
SLVT 0% of the top, and hold by class within 1.81 ps. The hand-off comparison of ECO 1's
views fails at SS on ``scan_out[3]`` (6.9 ps) and ``mask_opnd_data1[7]`` (5.1 ps), against
5 ps; the second base's views read within 4.2 ps.

**Release 3.1.** With the hand-off SPEF from OpenROAD's extractor, ECO 1's views read within
1.8 ps of sign-off and the second base's within 0.8 ps (run record Hand-off extraction). On
the repaired third base ``make own-checks-b3`` passed every check but flat timing, whose
hold at FF reads 4.7 ps in func and capture from ``wb_data0[188]`` into slice 1 against
the 5 ps floor (run record Third base repair): flat setup at SS 97.6, 43.2 and 113.5 ps,
flat hold in shift 7.4 ps, hold buffers 3.34% and SLVT 0% of the top, the slices within
0.9 ps of the top's mean at FF and 3.9 ps at SS, hold by class passing, and the top's own
power 13.373 mW against 13.431 mW. Its views read within 0.9 ps of sign-off; ``make
handoff-b3`` still fails, as it must, on sign-off's OPEN verdict.

**Release 3.2.** On the bases laid out again with the tie orders per bank (run records Tie
orders per bank and Release 3.2), ``make own-checks-b2``
passed every check: flat setup at SS 90.3, 21.9 and 122.0 ps and flat hold at FF 6.6 and
7.5 ps, hold buffers 2.93% and SLVT 0% of the top, the slices within 1.4 ps of the top's
mean at FF and 7.5 ps at SS, and hold by class within 1.38 ps; its views read within 2.1
ps of sign-off. ``make own-checks-b3``
passed every check: flat setup at SS 97.6, 43.2 and 93.4 ps, flat hold at FF 6.8 ps in func
and capture and 7.8 ps in shift, hold buffers 2.07% of the slice's and 2.93% of the top's
cell area, SLVT 0% at both levels, the slices within 0.9 ps of the top's mean at FF and 7.4
ps at SS, hold by class within 0.38 ps, and the top's own power 13.375 mW against 13.431 mW.
The third base's views read within 2.0 ps of sign-off, and ``make handoff-b3`` fails, as it
must, on sign-off's OPEN verdict.
