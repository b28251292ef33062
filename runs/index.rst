Runs
====

Slack is in ps at the corner named, the worst of setup (WNS, TNS) at SS and of
hold at FF unless a row says otherwise. Placed runs time ideal clocks and have
no hold figure. Overflow is that of the global route at the end of the run, and
DRC counts the router's violations (sign-off's DRC deck where the row says so).
Area is the standard-cell area, or the die for the shape trials.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - slice-001 corridor
     - global route, probe route
     - 347.0
     - 0
     -
     - 0
     - 0 (probe)
     - die 108.38 x 74.52 um
   * - slice-001 stacked
     - global route, probe route
     - 342.1
     - 0
     -
     - 0
     - 0 (probe)
     - die 129.55 x 62.64 um
   * - slice-001 stacked, gap straps
     - global route, probe route
     - 341.9
     - 0
     -
     - 0
     - 0 (probe)
     - die 129.55 x 62.64 um
   * - slice-002 bad inputs (six)
     - stopped at their checks
     -
     -
     -
     -
     -
     -
   * - slice-003 SRAMs on the leaf
     - clock tree
     - 12.0
     - 0
     - -64.2
     -
     -
     - 1,972 um2, hold cells 11.9%
   * - slice-003 BUFx4, level 1
     - clock tree
     - 231.4
     - 0
     - 15.1
     -
     -
     - 1,854 um2, hold cells 5.91%
   * - slice-003 BUFx12f, level 1
     - clock tree
     - 253.2
     - 0
     - 15.0
     -
     -
     - 1,798 um2, hold cells 2.90%
   * - slice-003 BUFx12f, level 2
     - clock tree
     - 291.2
     - 0
     - 15.1
     -
     -
     - 1,817 um2, hold cells 4.55%
   * - slice-003 builder's clusters
     - finished, extracted
     - 273.4
     - 0
     - -4.5
     - 0
     - 0
     - 1,869 um2, hold cells 6.57%
   * - slice-003 clusters of 10 um
     - finished, extracted
     - 297.5
     - 0
     - 8.7
     - 0
     - 0
     - 1,843 um2, hold cells 5.59%
   * - slice-003 clusters of 20 um
     - finished, extracted
     - 297.6
     - 0
     - 13.9
     - 0
     - 0
     - 1,851 um2, hold cells 5.95%
   * - slice-004 first sign-off
     - GDS, sign-off slack and limits
     - 300.1 (sign-off)
     - 0
     - 14.7 (sign-off)
     - 0
     - 0
     - 1,851 um2, hold cells 5.95%
   * - slice-004 port buffers
     - GDS, sign-off slack and limits
     - 314.8 (sign-off)
     - 0
     - 14.2 (sign-off)
     - 0
     - 0
     - 1,842 um2, hold cells 4.12%
   * - slice-004 full chains of 736
     - GDS, views, full sign-off
     - 290.5 (sign-off)
     - 0
     - 14.0 (sign-off)
     - 0
     - 0 (sign-off deck 0)
     - 1,839 um2, hold cells 4.04%
   * - slice-004 full chains of 729
     - GDS, views, full sign-off
     - 317.1 (sign-off)
     - 0
     - 14.2 (sign-off)
     - 0
     - 0 (sign-off deck 0)
     - 1,842 um2, hold cells 4.11%
   * - top-001 inherited floorplan (p1)
     - placement
     - -101.5
     - -104.3
     -
     - tightest place 839%
     -
     - 1,325 um2
   * - top-001 port strips (p2)
     - placement
     - 172.7
     - 0
     -
     - tightest place 78%
     -
     - 1,376 um2
   * - top-003 power grid (r4)
     - finished
     -
     -
     -
     -
     - 0
     - drop 1.74% VDD, 1.48% VSS (flow)
   * - top-004 mask SRAM on the track (p5)
     - detailed route
     -
     -
     -
     -
     - 348
     -
   * - top-005 first full pass
     - finished, extracted
     - 201.1
     - 0
     - 2.7
     - 0
     - 0
     - 1,417 um2, hold buffers 2.8%
   * - slice-005 SRAM power as specified
     - sign-off power and drop
     -
     -
     -
     -
     -
     - drop 0.27% (sign-off)
   * - top-006 stitched, skew limit 30 ps (b30)
     - detailed route
     - 220.7
     - 0
     - 3.3
     - 0
     - 0
     - 491 hold buffers
   * - top-006 stitched, skew limit 52 ps (b52)
     - detailed route
     - 203.3
     - 0
     - 3.8
     - 0
     - 0
     - 498 hold buffers
   * - top-006 stitched, new slice views
     - GDS, sign-off slack and limits
     - 230.0 (sign-off, func); 128.3 (sign-off, shift)
     - 0
     - -0.3 (sign-off)
     - 0
     - 0
     - 1,442 um2, hold buffers 2.82%
   * - top-006 hold repair after routing
     - GDS, full sign-off
     - 230.3 (sign-off, func); 128.2 (sign-off, shift)
     - 0
     - 2.1 (sign-off)
     - 0
     - 0 (sign-off deck passes)
     - 1,442 um2, hold buffers 2.82%
   * - slice-006 sign-off
     - sign-off, SIGNOFF PASS
     - 317.1 (sign-off)
     - 0
     - 14.2 (sign-off)
     - 0
     - 0 (sign-off deck 0)
     - 1,842 um2, drop 0.27%
   * - top-007 sign-off
     - sign-off, SIGNOFF PASS
     - 128.2 (sign-off, shift)
     - 0
     - 2.1 (sign-off)
     - 0
     - 0 (sign-off deck 0)
     - 1,442 um2, drop 1.13%
   * - release-001 clean sign-off
     - GDS, views, sign-off of both levels, own checks
     - 128.2 (top, shift)
     - 0
     - 2.1 (top)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at both levels
   * - closure-001 capture X
     - GDS of both levels, shift simulation
     - 142.3 (slice, flow)
     - 0
     - 14.7 (slice, flow)
     - 0
     - 0
     - 10,935 of 10,935 cells known after capture
   * - closure-002 placed views
     - own checks on the placed levels
     - -72.2 (capture, placed)
     - 
     - 5.2 (capture, placed)
     - 
     - 
     - all own checks but flat timing in capture passed
   * - closure-003 fixed outline
     - GDS of both levels, floorplan stop on a narrow die
     - 142.3 (slice, flow)
     - 0
     - 14.7 (slice, flow)
     - 0
     - 0
     - die 129.546 x 62.640 um, 47.99%; top 139.536 x 322.920 um
   * - closure-004 hold margin
     - GDS of both levels, flat timing, sign-off slack
     - 77.1 (top, shift, sign-off)
     - 0
     - 8.6 (flat, func); 14.5 (top, sign-off)
     - 0
     - 0
     - hold buffers 4.28% slice, 3.57% top
   * - top-008 M7 on the slices' supply stubs
     - GDS, sign-off grid, ir, slack, routing, DRC, LVS
     - 128.3 (sign-off, shift)
     - 0
     - 2.7 (sign-off); -0.05 (flat, func)
     - 0
     - 0 (sign-off deck passes)
     - 1,431 um2, hold buffers 2.70%, drop 0.72% (sign-off)
   * - handoff-001 hand-off views
     - views written and read back; Liberty within 5 ps of sign-off at 119 of 120 figures, 5.9 at one
     -
     -
     -
     -
     -
     - insertion 291.4 to 421.1 ps at SS, 176.5 to 252.6 ps at FF
   * - release-002 release 1.0
     - GDS, hand-off views, release sign-off of both levels, own checks
     - 79.0 (top, shift)
     - 0
     - 14.7 (slice)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at both levels with the release bars
   * - eco-001 ECO 1, CNT_REPLAY
     - GDS of the ECO on the routed top, its sign-off, hand-off views, own checks
     - 79.0 (ECO top, shift)
     - 0
     - 15.5 (ECO top, FF)
     - 0
     - 0 (sign-off deck 0)
     - 16 cells added, 12 removed, 0 moved; 858 nets rerouted; SIGNOFF PASS prf_top_eco1
   * - release-004 release 1.2
     - GDS of release 1.1 and of ECO 1, release sign-off of the slice, the top and the ECO's top, hand-off views, own checks
     - 79.0 (ECO top, shift)
     - 0
     - 14.7 (slice)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at all three with the release bars; release 1.1's DEFs rebuilt byte for byte
   * - grade-001 1.0 GHz, first run
     - placement of both levels, then GDS and sign-off's timing checks
     - -86.0 (top, capture)
     - -86.0
     - 12.2 (slice)
     - 0
     - 0
     - the mask BIST compare in capture misses; every functional class fits
   * - grade-002 1.0 GHz, capture in the top's flow
     - GDS of both levels, sign-off's timing checks, own checks
     - 86.5 (slice, capture)
     - 0
     - 12.2 (slice)
     - 0
     - 0
     - flat timing +76.6 / +41.7 / +122.3 ps, hold +14.2 ps
   * - grade-003 1.0 GHz, sign-off
     - recorded sign-off of both levels, hand-off views, own checks
     - 86.5 (slice, capture)
     - 0
     - 12.2 (slice)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS prf_slice_1ghz and prf_top_1ghz; LEFs equal to release 1.2's
   * - release-005 release 2.0
     - GDS of release 1.1, ECO 1 and the 1.0 GHz grade, release sign-off of all five, hand-off views, own checks
     - 79.0 (ECO top, shift)
     - 0
     - 12.2 (1.0 GHz slice)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at all five with the release bars; release 1.2's DEFs rebuilt byte for byte
   * - eco-002 ECO 2, t06 in use
     - recorded sign-off, hand-off views, own checks
     - 71.9 (top, func)
     - 0
     - 19.7 (top)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS prf_top_1ghz_eco2; hand-off Liberty 5.3 ps from sign-off at axi_awaddr[4] (limit 5)
   * - eco-002 ECO 2, t06 left out
     - recorded sign-off, hand-off views, own checks
     - 71.9 (top, func)
     - 0
     - 19.7 (top)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS prf_top_1ghz_eco2; 0 cells changed, 53 nets rerouted; Liberty within 4.8 ps
   * - release-007 release 2.2
     - GDS of release 1.1, ECO 1, the 1.0 GHz grade's base and ECO 2, release sign-off of all six, both sets of hand-off views, own checks
     - 64.8 (1.0 GHz slice, capture)
     - 0
     - 12.6 (1.0 GHz slice)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at all six with the release bars; release 1.2's and 2.1's DEFs rebuilt byte for byte
   * - clock-001 cause of the slices' lead
     - clock insertion with group means and hold by class on release 2.1's grade
     - 72.3 (top, func)
     - 0
     - 19.7 (top)
     - 0
     -
     - slices' registers 16.2 ps ahead of the top's at FF, 34.4 ps at SS; port classes 13.9 ps worse flat
   * - clock-002 first alignment run
     - GDS, clock insertion
     - 70.4 (flow, final)
     - 0
     - 20.3 (flow)
     - 0
     - 0
     - slices 3.1 ps late at FF on average, u_slice3 +4.9 ps (limit 4)
   * - clock-002 runs 2 to 9
     - GDS, clock insertion
     -
     -
     -
     - 0
     - 0
     - see the record; run 9 within 0.6 ps at FF and 8.0 ps at SS
   * - clock-003 margins 10 and 8 ps, SLVT in repairs
     - GDS, own hold buffer and SLVT checks
     - 85.6 (flow, final)
     - 0
     -
     - 0
     - 0
     - hold buffers 2.69%, SLVT 2.04% (limit 0.5%)
   * - clock-002 run 10, a gate two levels up
     - recorded sign-off, hand-off views
     - 113.4 (top)
     - 0
     - 5.3 (top)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS; hand-off Liberty 8.3 ps from sign-off at opnd_data5[400] (limit 5), 144 um clock wire to slice 3
   * - clock-002 run 11, clock-003 the base
     - recorded sign-off, hand-off views, own checks
     - 115.3 (top)
     - 0
     - 6.7 (top)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS prf_top_1ghz_base2; slices within 2.2 ps at FF; hold buffers 2.52%, SLVT 0%, flat hold 7.3 ps
   * - release-008 release 2.3
     - GDS of release 1.1, ECO 1, the grade's base, ECO 2 and the second base, release sign-off of all seven, three sets of hand-off views, own checks
     - 64.8 (1.0 GHz slice, capture)
     - 0
     - 6.7 (second base)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at all seven with the release bars in 120 minutes; release 1.2's and 2.1's DEFs and ECO 2's rebuilt byte for byte
   * - power-003 run 1, grade's settings
     - routed
     - --
     - --
     - --
     - 0
     - --
     - hold cells 4.70%
   * - power-003 run 3, SRAM clock a level ahead
     - sign-off
     - --
     - --
     - -3.0 (input)
     - 0
     - 0
     - hold cells 2.34%; slack FAIL at FF and TT
   * - power-003 run 5, SRAM clock on the root's net
     - routed
     - 39.9 (BIST compare, flow)
     - 0
     - --
     - 0
     - --
     - hold cells 2.19%
   * - power-003 run 6, setup margin 55 ps
     - sign-off
     - 64.8 (capture)
     - 0
     - 11.2
     - 0
     - 0
     - 23.244 mW, leakage 4.36 uW; goals FAIL
   * - power-003 run 11, RVT tree, margins 50 and 48 ps
     - power
     - --
     - --
     - --
     - 0
     - --
     - 23.001 mW, leakage 1.96 uW; top not aligned at SS
   * - power-003 final, second slice base
     - sign-off
     - 70.3 (capture)
     - 0
     - 11.6
     - 0
     - 0 (sign-off deck 0)
     - 23.102 mW, leakage 2.29 uW; SIGNOFF OPEN on the two goals; cells 1,857.3 um2
   * - power-004 run 1, tree bias 12 and 20 ps
     - routed
     - --
     - --
     - --
     - 0
     - --
     - slice 0 +6.4 ps at FF, +10.2 ps at SS against the top
   * - power-004 run 3, on the RVT-tree slice
     - routed
     - --
     - --
     - --
     - 0
     - --
     - slices +9.8 ps at FF, +31.0 ps at SS; not aligned
   * - power-004 final, third top base
     - sign-off
     - 94.5 (func, capture)
     - 0
     - 6.2
     - 0
     - 0 (sign-off deck 0)
     - 105.82 mW, leakage 3.64 uW; goals FAIL on power, leakage and setup; own checks pass; slices within 1.2 and 5.5 ps
   * - power-005 run 3, hold buffers out or BUFx2, 6 ps
     - slack and power
     - 114.0 (func, capture)
     - 0
     - 4.8
     - 0
     - --
     - leakage 3.03 uW; hold at u_reset.sample_q 1.3 ps under the flow's estimate
   * - power-005 run 4, 8 ps where axi_clk captures
     - slack and power, flat check
     - 114.0 (func, capture)
     - 0
     - 5.8
     - 0
     - --
     - flat hold at FF 4.5 ps (mask_req_tag[7]), own check FAIL
   * - power-005 final, recovery with 9 ps and seven sizes
     - sign-off
     - 106.9 (func, capture)
     - 0
     - 5.9
     - 0
     - 0 (sign-off deck 0)
     - 105.80 mW, leakage 3.03 uW, own power 13.39 mW; SIGNOFF OPEN on the block power goal and levels; own checks pass
   * - release-009 release 2.4
     - GDS of release 1.1, ECO 1, the grade's base, ECO 2 and the three bases, release sign-off of all nine, four sets of hand-off views, own checks
     - 64.8 (1.0 GHz slice, capture)
     - 0
     - 5.9 (third top base)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at seven with the release bars, the two new bases FAIL on their pending goals only, in 129 minutes; every DEF equal to its record or recording run
   * - tie-001 850 MHz top and ECO 1
     - GDS, recording sign-off of prf_top and prf_top_eco1, own checks, views
     - 86.4 (capture)
     - 0
     - 15.3
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at both; same ECO cone, 16 cells added, 12 removed; ECO 1's views miss 5 ps at scan_out[3] (6.9)
   * - tie-001 second top base
     - GDS, recording sign-off, own checks, views
     - 107.9 (func, capture)
     - 0
     - 4.8
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS, every goal met; views within 4.2 ps
   * - tie-001 third top base
     - GDS, recording sign-off, own checks
     - 78.2 (func, capture)
     - 0
     - 4.7
     - 0
     - 1 (sign-off deck, V0.M1.AUX.3)
     - SIGNOFF FAIL: pending goals, setup at SS against 105.3 ps, one DRC marker; top's own power 13.55 mW over 13.43
   * - release-010 release 3.0
     - GDS of the 850 MHz slice and top, ECO 1, the grade's slice and first top and the three bases, release sign-off of seven, three sets of hand-off views, own checks
     - 64.8 (1.0 GHz slice, capture)
     - 0
     - 4.7 (third top base)
     - 0
     - 0 (sign-off deck 0; third base 1)
     - SIGNOFF PASS at five with the release bars, the second slice base and third base FAIL on their pending items only, in 119 minutes; every DEF equal to the record; handoff-eco1 and the third base's top power check fail
   * - handoff-002 hand-off extraction
     - hand-off views of ECO 1's top and the second base, from OpenROAD's extraction
     -
     -
     -
     -
     -
     - Liberty within 1.8 ps of sign-off on ECO 1's top (6.9 before) and 0.8 ps on the second base (4.2)
   * - tie-002 third top base repaired
     - GDS, recording sign-off, own checks, views
     - 111.3 (func, capture)
     - 0
     - 3.6
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF OPEN on the pending power goals only; top's own power 13.37 mW; flat hold 4.7 ps under its 5 ps floor
   * - release-011 release 3.1
     - release sign-off of seven from a clean clone, three sets of hand-off views, own checks
     - 64.8 (1.0 GHz slice, capture)
     - 0
     - 3.6 (third top base)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at five with the release bars, the second slice base and third base FAIL on their pending items only, in 113 minutes; every DEF equal to the record; views within 1.8 ps; the third base's flat hold fails its own check
   * - tie-003 third top base, release 3.1's settings
     - GDS, sign-off slack and power, flat timing
     - 102.2 (func, capture); 90.1 (shift)
     - 0
     - 5.9
     - 0
     -
     - setup at SS under the goals in func and shift; top's own power 13.434 mW over 13.431
   * - tie-003 third top base, kept
     - GDS, recording sign-off, own checks, views
     - 114.5 (func, capture)
     - 0
     - 7.1
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF OPEN on the pending power goals only; top's own power 13.375 mW; flat hold 6.8 ps; views within 2.0 ps
   * - tie-003 second top base, tree models two levels slower
     - GDS, sign-off slack, own clock and flat checks, recording sign-off
     - 92.3 (func, capture)
     - 0
     - 7.0
     - 0
     - 1 (sign-off deck, V0.M1.AUX.3)
     - slices within 0.5 ps of the top at FF; not kept for its DRC marker
   * - tie-003 second top base, kept
     - GDS, recording sign-off, own checks, views
     - 102.8 (func, capture)
     - 0
     - 7.2
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS, every goal met; slices within 1.4 ps of the top at FF
   * - release-012 release 3.2
     - recording sign-off of seven from a clean clone, three sets of hand-off views, own checks
     - 55.2 (850 MHz top, shift)
     - 0
     - 7.1 (third top base)
     - 0
     - 0 (sign-off deck 0)
     - SIGNOFF PASS at five, the second slice base and third base OPEN on their pending items only, in 154 minutes; ECO 1's top and the second base PASS with the release bars afterwards

Records:

- slice-001-shape: Slice shape: corridor or stacked SRAMs
- slice-002-flow-checks: Slice flow checks on bad inputs
- slice-003-clock-tree: Slice clock tree: SRAM clocks and leaf clusters
- slice-004-to-gds: Slice to GDS
- slice-005-sram-power: Slice drop with the specified SRAM power
- top-001-port-strips: Top port strips
- top-002-clock-tree: Top clock tree
- top-003-power-grid: Top power grid
- top-004-mask-sram-pins: Top mask SRAM pins
- top-005-first-pass: Top first full pass
- top-006-scan-chains: Top scan chains on the new slice views
- slice-006-signoff: Slice sign-off
- top-007-signoff: Top sign-off
- release-001-clean-signoff: Clean sign-off
- closure-001-capture-x: Unknown value in scan capture
- closure-002-placed-views: Own checks on the placed levels
- closure-003-fixed-outline: Fixed outline
- closure-004-hold-margin: Hold margin across the hierarchy
- top-008-slice-supply-stubs: Top grid on the slices' supply stubs
- handoff-001-views: Hand-off views
- release-002-v1-0: Release 1.0
- closure-005-test-mode: Test mode and the return from scan shift
- closure-006-mutants-faults: Surviving mutants and the fault bench
- release-003-v1-1: Release 1.1
- eco-001-cnt-replay: ECO 1: CNT_REPLAY counts arbitration replays only
- release-004-v1-2: Release 1.2
- grade-001-first-run: Speed grade 1: the first run at 1.0 GHz
- grade-002-capture-in-flow: Speed grade 2: the capture paths in the top's flow
- grade-003-signoff: Speed grade 3: sign-off, hand-off and the two grades compared
- release-005-v2-0: Release 2.0
- spares-001-base: Spare cells 1: the 1.0 GHz grade's base with spare cells
- release-006-v2-1: Release 2.1
- eco-002-refused-revision: ECO 2: BIST_STATUS.REFUSED and the ID revision on the grade's spare cells
- release-007-v2-2: Release 2.2
- clock-001-cause: Clock alignment 1: why the slices' registers lead the top's
- clock-002-alignment: Clock alignment 2: the tree and its trim
- clock-003-margins: Clock alignment 3: the hold margins taken back
- release-008-v2-3: Release 2.3
- power-001-breakdown: Power 1: the breakdown before the change
- power-002-held-stages: Power 2: the late write-back stages held in place
- power-003-slice: Power 3: the second slice base, run by run
- power-004-top: Power 4: the third top base and the two bases against release 2.3
- power-005-top-recovery: Power 5: LVT cells and hold buffers recovered on the routed third top base
- release-009-v2-4: Release 2.4
- tie-001-order: Tie order: equal ages no longer go to the lower slot
- release-010-v3-0: Release 3.0
- handoff-002-extraction: Hand-off extraction
- tie-002-third-base: Third base repair
- release-011-v3-1: Release 3.1
- tie-003-bank-orders: Tie orders per bank
- release-012-v3-2: Release 3.2
