Svir-PRF design review
======================

The plan was reviewed before any design work, from the requirements and the plan alone, by
working concrete cases through it. Only faults that a case could show were kept. The rows
below are those faults, then three cases found later, which changed the interface and
were checked the same way, and then the findings of the closure of the signed-off layouts. The
rows G1 to G5 are the review of the 1.0 GHz speed grade, S1 to S4 that of its spare
cells, E1 to E5 that of ECO 2, the first change made on those spares, and A1 to A5 that of
the grade's second top base, which aligns the clock across the levels. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The block made ``axi_clk`` by dividing ``clk`` with its own toggle. After a core reset
       of odd length, or at power-up, it rises on odd core edges while the AXI master's clock
       rises on even ones. An AXI input then has 1176 - 940 - 35 = 201 ps inside the block
       instead of the 1,377 ps that the constraints assume, and an output must be valid
       236 ps after its launch.
     - serious
     - The AXI clock gate is enabled by a new input ``clk_axi_en`` from the chip's clock
       controller, so the phase comes from the boundary. The gate has no state and no reset
       touches it.
     - testbench ``test=reset``: core resets at both AXI phases with AXI traffic, and an
       assertion in every cycle that ``clk_axi_en`` alternates; the AXI ports are timed on
       ``axi_clk`` with that phase
   * - The stagger ring counter had no reset and counted capture pulses. After a capture of
       two pulses an unload began at slice 1, so slice 1's last flop was overwritten before
       slice 0 took it and every bit upstream arrived one shift late. At power-up the ring
       could hold zero or two ones.
     - serious
     - The ring loads the top state in every cycle with ``scan_en`` low, so shift always
       starts with the top and runs in whole rounds of five tester cycles.
     - ``make check-shift``: load, capture of two pulses, unload, and again with a capture
       of one pulse, on the netlists
   * - A core reset alone during AXI traffic: ``rst_n`` (640 ps on ``core_clk``) could not
       drop the AXI ready outputs (940 ps on ``axi_clk``) in time, so a write was accepted at
       the edge at which the core entered reset and was lost.
     - serious
     - ``rst_n`` is sampled at an AXI edge, that copy closes the AXI port, and the core takes
       its reset from a copy one AXI cycle later. The port opens again only after the core
       has left reset, and the minimum length of ``rst_n`` covers the sequence.
     - testbench ``test=reset``: core reset alone in mid-AXI-traffic at both phases, at the
       minimum length and one cycle longer, with an access in the first cycle after
   * - The plan assumed the write-back tag two cycles before its data, which the requirements
       never give. With the tag arriving with its data and every boundary path registered,
       the dependent operand leaves in W+4, over the limit of three cycles.
     - serious
     - The tag arrives one cycle before the data, the smallest lead that meets three cycles
       with registered paths. It is an interface rule. Stage 1 is not a bypass source, and
       D = 2 cannot be built with this lead.
     - testbench ``test=workload`` (``FIGURE bypass_latency_cycles``), ``test=directed``
       (back-to-back writes of one tag read at every offset); ``make model``, pipeline model
   * - One ``scan_in`` per slice makes a chain of at least 2,048 flops, 2.6 times the limit of
       800.
     - serious
     - Each slice has four scan ports, three full chains and one partial chain, and the
       design has 15 chains.
     - ``make check-chains`` (length at most 800, balance within 5%) on the slice and the top
   * - Up to 768 nets, not 256, cross the easternmost SRAM column, where only M6 runs
       west-east over a macro: 73 to 88% of its 875 tracks before any strap.
     - serious
     - The plan split each column around a 14 um west-east corridor. The layout stacks the
       SRAMs instead, keeps supply straps off M6 over them with one pair in the gap between
       them, and the placement stage counts every column's crossings.
     - global route of the slice with no overflow, and the detailed route with no violation
       (run records Slice shape: corridor or stacked SRAMs, and Slice to GDS)
   * - The mask SRAMs, turned R90 to fit a 30 um top region, put their M4 pins on an edge that
       M4 runs along.
     - moderate
     - The top region is about 38 um tall and the mask SRAMs stand upright, their pins facing
       the logic.
     - ``make check-floorplan`` (macro orientation); pin access at detailed route (run record
       Top mask SRAM pins)
   * - The requirements speak of one shift clock, and the plan needs the tester's clock at
       500 MHz.
     - moderate
     - Kept. A delay chain cannot keep five rising edges 1.5 ns apart within 10 ns at both
       corners, because the kit's buffers are about twice as slow at SS as at FF. The
       integration notes state the 500 MHz clock as a test protocol rule.
     - shift constraints with the five generated clocks; ``make check-shift`` at 2.0 ns per
       tester cycle; ``make check-shift-edges``
   * - The group tie index was undefined. Requests 0 (tag A, age 9), 1 (C, 5), 3 (B, 8) and
       4 (C, 8) in one bank replay request 3 if a group takes its lowest member index.
     - minor
     - A group takes the age and the index of its oldest member.
     - testbench ``test=protocol`` case ``group_tie`` and ``test=directed``; ``make model``,
       protocol model, which fails on the lowest-index rule
   * - BIST during traffic either drops results or fails on good SRAMs.
     - minor
     - While BIST is busy every request is replayed and every write-back dropped and counted.
     - testbench ``test=bist``, started in mid-traffic; ``make model``, pipeline model with
       BIST
   * - Hold at the SRAM inputs, about 55 ps at FF on 624 pins in each slice, takes about half
       of the 8% hold buffer allowance.
     - minor
     - Planned into the allowance, with the SRAM input registers placed to leave room for the
       buffers.
     - ``make check-hold-buffers`` at each level
   * - Later: requests and write-backs issued in the first cycles after a core reset looked
       granted, but the slices were still in reset and the write-backs were silently lost.
     - serious
     - A registered output ``ready``, high only while the top and all slices are out of core
       reset. Requests, mask requests and write-back tags are taken only while it is high.
     - testbench ``test=reset``: a write-back and reads of its tag in the first cycle of
       ``ready``, conflicting traffic while it is low; ``make check-x`` (``ready`` known after
       the shortest resets)
   * - Later: the scan ports had no common phase within the round of five pulses, since each
       slice's chain inputs are taken at that slice's pulse, so no single input delay was
       right for all of them.
     - moderate
     - Every scan port is timed against ``test_clk``. Scan inputs change and scan outputs are
       strobed only between slice 3's pulse and the next top pulse, with 500 ps of that cycle
       outside the block.
     - shift constraints (scan ports on ``test_clk``); ``make check-shift``, which drives and
       strobes in that window; ``make check-flat-timing`` (scan inputs across neighbouring
       groups)
   * - Later: mask requests during BIST were granted and returned march data, and a read
       granted just before START could meet the march.
     - serious
     - A new output ``mask_replay`` refuses every mask request while BIST is busy (or
       FORCE_REPLAY is set), and the march starts only after every granted read has left
       the SRAMs and every accepted write-back is written.
     - testbench ``test=bist`` (mask traffic during BIST, ``mask_replay`` checked) and
       ``test=mask`` (FORCE_REPLAY); ``make model``, pipeline model with BIST, which fails
       when the march comes one edge early
   * - Closure: in a two-pulse scan capture the top's copy of slice 2's BIST fail flag
       captured an unknown value, because both BIST engines compared the raw SRAM outputs,
       whose contents are unknown to a scan test.
     - moderate
     - Both engines compare the data of the memory bypass, which is the SRAM output in func
       mode and the SRAM write data in test mode. The shift simulation now fails on any
       scan cell left unknown after a capture.
     - ``make check-shift`` (every one of the 10,935 cells known after each capture); run
       record Unknown value in scan capture
   * - Closure: twelve VSS stubs of each slice's M6 straps, west of its SRAM columns, had no
       via from the top's grid, since the top's M7 pairs were placed by a fixed offset.
       The drop analysis took them as joined.
     - minor
     - The top's M7 pairs take their phase from the slices' supply stubs, and the top's
       floorplan stops on any slice supply shape without a via from the grid.
     - ``make check-ir-shift`` (no unjoined metal); the top's floorplan stage; run record Top
       grid on the slices' supply stubs
   * - Closure: flat timing of the whole hierarchy read hold at FF about 8 ps worse at the
       top's input ports than the top's own run, because the port budgets count from the
       mean clock arrival at the registers, which the slices' earlier registers move.
     - serious
     - The top's hold repair works to 17 ps after the tree and 15 ps on the routed design,
       and the flat check holds every mode to 5 ps at FF. The slices' views agree with
       flat timing within 1.2 ps at their pins and were left as written.
     - ``make check-flat-timing``; run record Hold margin across the hierarchy
   * - Closure: the outline was a result of each floorplan, so a larger netlist would have
       grown the die unseen.
     - minor
     - Both dies are fixed numbers in the floorplan settings, and the slice's floorplan stops
       when the netlist fills its core outside 47% to 49%.
     - sign-off's outline goal at both levels; ``make floorplan-slice-case``; run record
       Fixed outline
   * - Closure: the interface specification's Test mode section gave a mask operand's
       bypass window in capture as W = R+6-D to R+3 and the march's value for a request
       whose R+4 falls while BIST is busy; the RTL follows the specification's own bypass
       window (R+5-D to R+3), and no granted mask request meets the march.
     - minor
     - The interface specification was corrected to the RTL, and it now says that BIST
       runs in func mode, since in test mode the engines compare the memory bypass data.
     - testbench ``test=capture_mask``; run record Test mode and the return from scan shift
   * - Closure: what ports and registers show after a scan shift was not specified or
       tested.
     - moderate
     - The interface specification gives the return: both resets for their minimum
       lengths, ``ready`` rising at A+4, CONFIG at its reset value on the first transfer.
     - testbench ``test=capture`` (3 and 7 shift rounds in mid-traffic, both AXI phases);
       run record Test mode and the return from scan shift
   * - Closure: twelve mutants survived sign-off's draw, and the slice's control mutants
       sat at the bar; most need a defective SRAM or a counter near its top. The
       specification also collected BIST's failing units only when all five engines were
       done, where the RTL shows a failing slice's unit bit as soon as its march ends.
     - moderate
     - A fault bench plants stuck bits, a coupling fault that only a descending march
       element finds, and counter values; nine of the twelve survivors are kept as patches
       that it must catch. The specification was settled to the RTL: a slice's unit bit
       reads 1 from H+655.
     - ``make tb-faults-mutants`` (own check ``check-faults``); run record Surviving
       mutants and the fault bench
   * - G1: core port budgets scaled with the period (545, 451 and 502 ps) would be kinder to
       the block than the specification's 640, 530 and 590 ps. A scheduler that delivers its
       requests 640 ps into the cycle misses a top signed off at 545 ps by 95 ps, and lanes
       that need their operands 590 ps before the edge get them 88 ps late. The same
       scaling would have cut the budgets of ``rst_n`` and ``clk_axi_en``.
     - serious
     - The core ports keep 640, 530 and 590 ps, which leaves 325, 435 and 375 ps inside the
       block (timing constraints, Speed grade at 1.0 GHz).
     - sign-off's sdc check (port budgets) and slack check of ``prf_top_1ghz`` in func and
       capture; the top's worst slack at SS by port group (``make g1-path-classes``),
       +87.5 ps for the requests, +103.0 ps for the results and +131.3 ps for the operands
       (run record Speed grade 3); the own flat timing on the grade's views (run record
       Speed grade 2)
   * - G2: the AXI clock cannot stay at 425 MHz, since 1.0 GHz is not a whole multiple of it
       and the RTL and the testbench fix the ratio at two. At 500 MHz, keeping 940 ps on both
       sides leaves 2000 - 940 - 940 - 35 = 85 ps for the path from ``axi_rst_n`` straight to
       the AXI ready and valid outputs, which takes about 170 ps.
     - moderate
     - The AXI clock runs at 500 MHz with 800 ps in and out, the specification's 40% of the
       AXI cycle, and the integration notes state the 500 MHz clock and the budgets.
     - sign-off's slack from ``axi_rst_n`` to ``axi_*ready`` and ``axi_bvalid`` at SS in func
       and capture, +134.2 ps at worst (``axi_awready``) and +145.8 ps to ``axi_bvalid``
       (run record Speed grade 3);
       integration notes, 1.0 GHz speed grade
   * - G3: the outline stays fixed while the clock gets 15% shorter. The slice's band of 47%
       to 49% allows only about 4.5% more cell area than release 1.2's 1,632 um2, so a
       netlist grown for speed would leave the outline.
     - moderate
     - The grade takes its speed from placement and the flow, not from a larger netlist,
       and the band is kept.
     - the floorplan check; 48.00% at the slice's floorplan (run record Speed grade 1)
   * - G4: an RTL parameter for the grade would change the files of release 1.1 and ECO 1,
       and the locked testbench instantiates the top without parameters.
     - moderate
     - The grade's sources are a patched copy, the release RTL with ECO 1's patch. The grade
       needed no RTL patch of its own.
     - release 1.2's final DEFs rebuilt byte for byte (``make check-release-defs``);
       sign-off's design and bench checks of both levels of the grade on its own sources
       (``make g1-bench``)
   * - G5: the starting point took release 1.2's top alone, whose func slack of +202 ps at
       1,176 ps leaves 26 ps of room at 1.0 ns, while the flat design's func slack of
       +195.2 ps leaves 19 ps (both from run record ECO 1).
     - minor
     - The grant and the broadcast to slice 3 are tracked against the flat figure, which the
       flat timing check now reports for both.
     - flat timing of each decisive run: grant +169.1 ps and broadcast +338.7 ps in the first
       run (run record Speed grade 1), grant +76.6 ps and broadcast +358.8 ps with the
       capture paths in the top's flow (run record Speed grade 2), the same in the release
       run (run record Release 2.0)
   * - S1: plain D flops as spares fail the chain check (a slice's 17 clusters would leave
       34 plain flops out of scan), and a register that a later metal-only change builds on
       one could not be scanned, since a cluster has only one mux function for two flops.
     - serious
     - The spare flops are the kit's scan flop (SDFHx1), D tied low, SE on ``scan_en``,
       stitched into the chains by placement like every other flop.
     - the own chain check and the shift simulation on the grade's final views: 15 chains
       of 739 to 741 flops, 11,090 cells loaded, captured known and unloaded, the spare
       flops among them (run record Spare cells 1)
   * - S2: the top's coverage rule needs more area than a 1 to 2% share. Each 135 um channel
       needs several clusters and the port strips beside the slices more, so a share of
       about 2% and the coverage could not both be met.
     - serious
     - The cluster count follows from the coverage (20 um in the slice, 25 um in the top
       region, 35 um in the channels and port strips, whose clusters have no flops), and the
       share is reported against the 3% limit.
     - the own spare check on both final levels: slice 17 clusters, worst site 19.95 um,
       1.91%; top 9 clusters in the top region (24.11 um) and 16 in the channels and strips
       (34.99 um), 2.60% (run record Spare cells 1)
   * - S3: the nearest ungated leaf would give top spare flops a wrong clock. The top's only
       ungated net is the root, which has no shift group, a channel flop on a slice's clock
       would drive a slice pin short of hold at FF, and a configuration bit on ``top_clk``
       fed from ``axi_wdata`` would have a tenth of its cycle.
     - serious
     - Slice spare flops hang on the clock port's net (no gate in the slice). Top spare
       flops hang on ``top_clk``, or on ``axi_clk`` for the cluster beside the AXI registers
       (within 25 um of the AXI pins' centroid), and channel clusters have no flops.
     - the own spare check's flop clocks (slice: 17 clusters on ``clk``; top: t06 on
       ``axi_clk``, 8 clusters on ``top_clk``), the chain check, and sign-off's timing of
       ``prf_top_1ghz`` (run record Spare cells 1)
   * - S4: the slice's floorplan band check sums the netlist before any spare is placed, so a
       netlist at 48.6% would pass and sit at 49.1% once the spares are in.
     - minor
     - The floorplan stage checks the band again once the spares are placed, with their
       area counted.
     - the slice's floorplan stage: 48.00% for the netlist, 48.49% with the spares, against
       47 to 49% (run record Spare cells 1)
   * - E1: a bound of twice the changed nets on ``nets_rerouted`` can't be met with the
       router used as in ECO 1, which rewired 858 nets for 37 changed ones. Its first
       detailed route of the 37 nets rewired 464 other nets, mostly 5 to 30 um from any new
       wire, and its fault rounds 361 more. Global routing re-planned only the changed nets.
     - serious
     - The cause was found first (``make eco1-reroute-causes``). ECO 2 routes only its
       changed nets, in a scratch copy where every other net is held as special wiring, and
       splices their wires back. The bound is the count of changed nets, set after a trial
       edit of 23 spare inputs on a scratch copy rerouted its 27 changed nets and no other
       (494 with the whole-database route).
     - the reroute table of run record ECO 2; sign-off's frozen item and its
       ``nets_rerouted`` goal on ``prf_top_1ghz_eco2`` (53 of at most 53)
   * - E2: a cone finder that compares random samples misses the ID and REFUSED read bits,
       which differ from the base only when a read of one address is in flight.
     - serious
     - The changed sinks are decided by SAT, one proof per sink, and an undecided proof
       fails the step. The patched base is proven equal to the new netlist at every changed
       sink.
     - ``make eco2-cone`` (6,257 sinks, 3 changed, 1 new register, none undecided) and
       ``make eco2-cone-cases``; sign-off's equiv and rtl items on ``prf_top_1ghz_eco2``
   * - E3: a tap can't get a buffer beside its driver, since no cell moves, and 25 um of wire
       on a grant-path request valid costs about 25 ps at SS against a flat slack of 77 ps.
     - serious
     - Each tap is measured to its spare and budgeted (at most 10 fF). Five arbiter valids
       are tapped by a NAND2 or an inverter of the cluster beside the arbiter, 3.6 to 6.9 um
       away, and the sixth from its buffered copy, 17.6 um away. The mapped database is
       timed with estimated wires against the start before any routing.
     - ``make eco2-preroute`` (grant taps cost at most 19 ps, every new path met in every
       mode); sign-off's slack and the flat setup at SS on the ECO's views
   * - E4: a clear built from BUSY alone lands at H+3 and meets the set of a request of H+1,
       which must survive.
     - minor
     - The clear takes the condition that clears DONE, an accepted START with BIST idle in
       H+1, so it acts at edge H+2 together with DONE, and no set can fall on that edge.
     - the ECO bench's cases around START (requests in H, H+1 and H+2, the read at H+2)
       and at DONE (a lone request in the last busy cycle, read at DONE)
   * - E5: the read decode is a new port path at FF (``axi_araddr`` comes straight from the
       ports), and no hold buffer can be added to it.
     - minor
     - The decode taps the address after its existing port buffers and the base's decode
       nets, and hold at FF is timed before routing, with spare buffers for delay where
       needed (none was).
     - ``make eco2-preroute`` (hold at FF); sign-off's hold at FF and the flat hold at FF on
       the ECO's views
   * - A1: a flat capture target of 40 ps can't be met with the slice kept byte for byte.
       Flat timing in capture is limited by slice 3's BIST compare
       (``u_slice3/u_bist.element[2]`` to ``u_slice3/u_bist.fail``), which lies on the
       slice's own placement, and the base changes only the top.
     - serious
     - The target is to keep or improve release 2.1's 21.9 ps (21.896 ps) in capture, and
       the limiting path is named with the figure.
     - the own flat timing in capture, whose floor is 21.896 ps (``FLAT_SETUP_FLOORS``);
       the before-and-after table of run record Clock alignment 3
   * - A2: no named check measured by class how far flat timing differs from the top's own
       timing, and the own checks failed only at 8% hold buffers and 25% SLVT, so a base
       with 7.1% hold buffers and 3% SLVT would have passed.
     - moderate
     - The hold-by-class check fails on a class that reads more than 5 ps apart. The
       recovery targets are limits of the base's own checks (top hold buffers at most 4.9%,
       top SLVT at most 0.5%, the flat setup floors) or goals of its sign-off configuration
       (power at most 108.8 mW, leakage below 7.02 uW, setup at SS in each mode at most
       10 ps under release 2.1's grade, hold at FF and SS at least 0 in every mode).
     - ``make b2-hold-classes`` and its bad input (``make hold-classes-case``);
       ``make own-checks-b2``; sign-off's goals on ``prf_top_1ghz_base2``
   * - A3: the base's chains follow its own placement. Handed off at the grade's committed
       chain path (``handoff/1ghz/prf_top.chains``), they would fail the rebuilt checks of
       releases 2.1 and 2.2.
     - moderate
     - The base hands off its chains under a path of its own (``handoff/base2``), with a
       rebuilt entry of its own in its sign-off configuration.
     - the rebuilt checks of all three grade configurations (``prf_top_1ghz``,
       ``prf_top_1ghz_eco2`` and ``prf_top_1ghz_base2``) in the release run
   * - A4: the tree stage's only trim, the slice clock delay rule, adds one BUFx2 a step (19
       to 27 ps at FF), far coarser than the 4 ps tolerance, and no stage measured the
       slices' register means.
     - moderate
     - The cause was sought first in the insertion that the tree builder balances. Its tree
       stage reads copies of the slice's models with the register mean as the insertion,
       and one buffer level more so that no slice comes out late (``make b2-tree-views``),
       and a scripted trim brings each slice to the register means by its branch buffer's
       size or a delay buffer of four cells, after the tree, on the global routes and on
       the extracted wires.
     - the clock insertion report with group means (``make b2-clock-insertion``, which
       fails over 4 ps at FF and 10 ps at SS); run records Clock alignment 1 and 2
   * - A5: the alignment and effect figures did not agree. A 3 ps offset of the slices'
       registers moves the flat reference by 2.6 ps, and the session and the extraction add
       1.1 ps to that.
     - minor
     - The alignment target is 4 ps, and the effect target of 5 ps is derived from it:
       4 ps x 0.88 (the slices' share, 9,696 of 11,041 core clock registers), 0.3 ps for
       the flat check's two-corner session and about 0.8 ps for sign-off's extraction
       against the flow's (Physical design derivations, The top's clock tree across the
       levels).
     - the hold-by-class report (``make b2-hold-classes``)
   * - P1: holding all D stages of a bus in place rotates stage 1 through the entries. That
       needs a twelve-input crossbar and a four-way pick of the write source, about 190 um2,
       where the slice's floorplan band leaves about 37 um2 in the frozen outline.
     - serious
     - Only stages 3 to D are held in place; stages 1 and 2 stay registers. The area was
       counted before the RTL: about 4.5 um2 for four clock gates, the pointer and the six
       select conversions.
     - the floorplan check (``make b3-check-floorplan``) and the area count in run record
       Power 2
   * - P2: a pointer-selected write source would put a pick in front of the BIST compare,
       the path that limits flat capture timing.
     - serious
     - The write source stays stage 2, a register. The slice's flow repairs setup to a
       margin derived from the flat check's 40 ps and the flat reading of the BIST compare.
     - own flat timing (``make own-checks-b3``) and slice sign-off in capture
   * - P3: a tree that does not balance across the gates leaves the entries about 40 ps
       late at FF, and the 512 paths from stage 2 into them would need hold buffers beyond
       the slice's 3.1%.
     - moderate
     - The slice's tree balances the gated registers with the others, to within 10 ps at
       FF and 15 ps at SS as limits.
     - the slice's clock group report (``make s2-clock-groups``) and the hold buffer check
       (``make b3-check-hold-buffers``)
   * - P4: a proof with the gates open on scan enable, from unrelated start states, and with
       a pointer offset as its failing case could neither pass nor fail.
     - moderate
     - Scan enable is held low, the stage-to-entry mapping is the induction's assumption,
       a bounded check shows both slices reach it within D cycles, the pointer is binary,
       and the failing case has one operand's select conversion wrong.
     - ``make s2-proof`` and ``make s2-proof-case``
   * - P5: the block's power target was first taken from release 2.1's power.
     - minor
     - The target is release 2.3's 108.38 mW less four slices' 0.74 mW, and the top's own
       power may not rise above release 2.3's.
     - the goals of ``signoff/prf_top_1ghz_base3.toml`` and ``make b3-top-power``
