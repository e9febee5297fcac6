=====================
Gardena-NDPS run list
=====================

Each run that decided something is listed below, newest last, with the
stage it reached and its main figures. Timing is setup at SS with 5 % OCV,
estimated parasitics and ideal clocks after detailed placement. Hold,
overflow and DRC are not measured before clock-tree synthesis and routing,
so those columns are empty. Area is the standard-cell area of the level.
The records give the commands, the report lines and the diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - all
     - synthesis
     - (netlist only)
     -
     -
     -
     -
     - 4,576 / 7,010 / 2,961
     - synth_counts.rst
   * - place-1
     - ndps_slice
     - detailed placement
     - +106.0
     - 0
     -
     -
     -
     - 4,550 (63.1 %)
     - placement.rst, sections 1 to 7
   * - place-1
     - ndps_search
     - global placement failed (GPL-0301, 108.7 %)
     -
     -
     -
     -
     -
     - 7,314
     - placement.rst, sections 1 to 7
   * - place-1
     - ndps_top
     - detailed placement
     - -136.6
     - -23,293
     -
     -
     -
     - 2,961 (26.0 %)
     - placement.rst, sections 1 to 7
   * - place-2
     - ndps_slice
     - detailed placement, 62 um row
     - +107.5
     - 0
     -
     -
     -
     - 49.2 %
     - placement.rst, section 8
   * - place-2
     - ndps_search
     - detailed placement, 96 um row
     - +90.5
     - 0
     -
     -
     -
     - 53.4 %
     - placement.rst, section 8
   * - place-2
     - ndps_top
     - detailed placement
     - -60.1
     - -224.9
     -
     -
     -
     - 22.8 %
     - placement.rst, section 8

   * - place-3
     - ndps_top
     - detailed placement, capture mask per engine
     - +35.9
     - 0
     -
     -
     -
     - 3,092 (22.4 %)
     - placement.rst, section 9

   * - cts-4
     - ndps_slice
     - clock tree
     - +1.7
     - 0
     - +13.7
     -
     -
     - 52.9 %
     - routing.rst, section 1
   * - cts-4
     - ndps_search
     - clock tree
     - +3.1
     - 0
     - +13.3
     -
     -
     - 56.7 %
     - routing.rst, section 1
   * - grt-1
     - ndps_slice
     - global route failed to converge (adjustment 0.25)
     -
     -
     -
     - 340
     -
     -
     - routing.rst, section 2
   * - grt-2
     - ndps_slice
     - global route
     - -2.7
     - -6.5
     - +10.6
     - 0
     -
     - 52.9 %
     - routing.rst, section 2
   * - grt-2
     - ndps_search
     - global route
     - -7.1
     - -13.4
     - +1.8
     - 0
     -
     - 56.7 %
     - routing.rst, section 2
   * - route-1
     - ndps_slice, ndps_search
     - detailed route lost (DPL-0050 at fill, database not written)
     -
     -
     -
     -
     - 6 (slice, 64th iteration)
     -
     - routing.rst, section 2
   * - route-2
     - ndps_slice
     - detailed route, fill, final, GDS and views; whole sign-off run
     - +22.7 (flow); +3.5 in sign-off
     - 0
     - -34.4 (flow); +4.6 in sign-off
     - 0
     - 15
     - 52.9 % before fill
     - routing.rst, section 2
   * - route-2
     - ndps_search
     - detailed route stopped at the 2nd iteration
     -
     -
     -
     -
     - 10,026
     -
     - routing.rst, section 2
   * - route-3
     - ndps_search
     - detailed route, fill, final, GDS and views; whole sign-off run
     - +28.4 (flow); -6.2 in sign-off
     - 0 (flow)
     - -23.8 (flow); -6.5 in sign-off
     - 0
     - 33
     - 53.4 % placed; 7,985 um2 of cells in sign-off
     - routing.rst, section 2
   * - top-1
     - ndps_top
     - global route failed (estimated partition views)
     - (+77.5 placed)
     -
     - -193.8 (tree)
     - 29,621
     -
     - 22.3 %
     - routing.rst, section 3
   * - top-2
     - ndps_top
     - clock tree, ring port over slices 2 and 3; global route stopped (repair stalled)
     - -0.6 (tree)
     - -0.6
     - +9.7 (tree)
     - 0 after 60 passes
     -
     - 22.3 % placed
     - routing.rst, section 3
   * - top-3
     - ndps_top
     - global route (20 passes), two detailed-route passes, final, GDS, whole sign-off run
     - +169.8 (flow); -626 in sign-off
     -
     - -118.4 (flow); -70 in sign-off
     - 640
     - 15,840
     - 22.3 % placed
     - routing.rst, section 3
   * - close-1
     - ndps_slice
     - detailed route, ECO stage, final, GDS, views; whole sign-off run (SIGNOFF OPEN, 25 passed)
     - +3.0 (tree); -6.2 (global route); -2.9 in sign-off (-18.6 without the ECO stage)
     - -6.9 (final)
     - +11.4 (tree); -11.4 (final, one input port); passes in sign-off
     - 0
     - 0
     - 51.6 % after the global route
     - closure.rst, sections 1 to 6 and 8
   * - close-1
     - ndps_search
     - clock tree at 15 ps hold margin, global route; detailed route stopped
     - +19.6 (tree); -0.3 (global route)
     - 0
     - +11.0 (tree)
     - 0
     -
     - 55.7 % after the global route
     - closure.rst, sections 1 and 2
   * - close-1 (5 ps)
     - ndps_search
     - clock tree at 5 ps hold margin, global route, detailed route
     - +12.6 (tree); +1.4 (global route)
     - 0
     - -1.1 (tree); +3.7 (global route)
     - 0
     - 0
     - 55.3 % after the tree
     - closure.rst, sections 1 and 2
   * - top-4
     - ndps_top
     - placement, clock tree, global route (views from the partitions' close-1 global routes)
     - -10.7 (placed); +3.3 (tree); -574.4 (global route)
     - -103,068.5 (global route)
     - +12.9 (tree); -349.3 (global route)
     - 0 after 24 passes
     -
     - 22.7 % placed
     - closure.rst, section 7
   * - close-2
     - ndps_slice
     - clock tree with far registers moved, global route, detailed route, two ECO rounds, final, GDS, views; whole sign-off run (SIGNOFF OPEN, 27 passed, clocks open)
     - +3.0 (tree); -9.4 (global route); -3.7 (first ECO round); +4.4 (final); +4.4 in sign-off
     - 0 (final)
     - +11.4 (tree); -4.4 (final); +9.3 in sign-off
     - 0
     - 0
     - 51.6 % after the global route
     - closure2.rst, section 2
   * - close-1 (5 ps)
     - ndps_search
     - first ECO round (route in full), final, GDS, views; whole sign-off run (SIGNOFF FAIL: 4 router violations, figures not recorded)
     - +7.9 (final); +7.9 in sign-off
     - 0 (final)
     - +1.6 (final); +3.1 in sign-off
     - 0
     - 4
     - 55.3 % after the tree
     - closure2.rst, section 3
   * - top-5
     - ndps_top
     - routability-driven placement, clock tree, global route with the tree's rules taken off; repair on the route's estimates stopped after 25 min
     - -2.3 (tree); -476.2 (global route)
     -
     - +13.4 (tree)
     - 0 after 27 passes
     -
     - 24.4 % after the tree
     - closure2.rst, section 1
   * - top-5n
     - ndps_top
     - top-5's tree, global route with the tree's rules kept; detailed route stopped at 20 % of its first pass
     - -147.2 (global route)
     - -6,244.2 (global route)
     - -122.8 (global route)
     - 0 after 23 passes
     - 24,341 at 20 % of the first pass
     - 24.4 % after the tree
     - closure2.rst, section 1
   * - top-5m
     - ndps_top
     - top-5's placement, clock tree with the root buffers at the clock ports, global route with the rules kept
     - -0.3 (tree); -427.2 (global route)
     - -26,671.1 (global route)
     - +11.6 (tree); -15.2 (global route)
     - 0 after 25 passes
     -
     - 24.4 % placed
     - closure2.rst, section 1
   * - close-3
     - ndps_slice
     - close-1's placement, clock tree with far sinks buffered and root buffers at the port, global route; detailed route stopped in its first pass for close-4
     - -1.3 (tree); -13.8 (global route)
     - -29.1 (global route)
     - +10.9 (tree); -1.0 (global route)
     - 0
     -
     - 51.6 % placed
     - closure2.rst, section 2
   * - close-4
     - ndps_slice
     - close-1's placement, far-sink buffers driven from the leaf's input, route, three ECO rounds, final, GDS
     - -7.4 (tree); -22.6 (global route); +5.5 (sign-off)
     - -93.7 (global route); 0 (sign-off)
     - +11.9 (tree); -1.8 (global route); +13.0 (sign-off)
     - 0
     - 1 (M3 spacing at SRAM bank 3) after each ECO round
     - 51.6 % placed
     - closure3.rst, sections 1 and 4
   * - top-6
     - ndps_top
     - top-5's placement, clock tree with far-sink buffers, global route
     - +1.4 (tree); -425.7 (global route)
     - -41,590.1 (global route)
     - +12.7 (tree); -69.7 (global route)
     - 0
     -
     - 24.4 % placed
     - closure3.rst, section 2
   * - top-7
     - ndps_top
     - top-5m's global route, detailed route (ten passes), final on the route, GDS
     - -353.6 (final, on the route); -352.0 (sign-off)
     - -26,021.3 (final)
     - -3.3 (final); passes in sign-off
     - 0 (top-5m)
     - 497 after the route
     - 24.4 % placed
     - closure3.rst, section 3
   * - search close-1, second ECO round
     - ndps_search
     - first round's database, second round (DRT-1231, then routed in full), final; set aside
     - +9.5 (final)
     - 0
     - +2.9 (final)
     -
     - 235
     -
     - closure3.rst, section 5
   * - close-5
     - ndps_slice
     - close-4's third ECO round, fourth ECO round (M3 strip along SRAM bank 3's north edge), final, views, GDS
     - +5.1 (final); +5.1 (sign-off)
     - 0
     - +12.9 (final); +12.8 (sign-off)
     - 0
     - 0 (sign-off routing 6 of 6)
     - 51.81 % (final check)
     - closure4.rst, section 1
   * - top-8
     - ndps_top
     - top-7's route, first ECO round (ten passes), final, GDS
     - -551.7 (final)
     - -68,748.2 (final)
     - +3.1 (final)
     - 0 (top-5m)
     - 9 after the round (M3 at partition edges)
     -
     - closure4.rst, section 3
   * - top-9
     - ndps_top
     - top-8's first ECO round, second ECO round (M3 strips along the partitions' north edges), final; set aside
     - -396.7 (final)
     - -4,286.1 (final)
     - +14.9 (final)
     - 0 (top-5m)
     - 270 reported (251 against the strips, 18 M4 spacings at the partition edges, 1 short)
     -
     - closure4.rst, section 4
   * - eco-8
     - ndps_top (ECO revision)
     - top-8's final database, cone copy (146 cells), ECO placement and route, final, GDS
     - -184.7 (stage, placement estimates); -1,759.8 (sign-off)
     -
     - +4.4 (stage)
     -
     - 29 after the ECO route; 30 in sign-off
     -
     - eco_revision.rst, sections 8 and 9
   * - top-10
     - ndps_top
     - DR-19's RTL synthesized, placement, tree, global route, detailed route (eleven passes); tree and global route run again with a second hold repair and set aside
     - +50.1 (placed); +1.0 (tree); -71.2 (global route)
     - -562.6 (global route)
     - -183.6 (tree); -180.5 (global route)
     - 0 after 3 passes
     - 59 after the route
     - 22.8 % placed
     - closure5.rst, sections 1, 2 and 5
   * - top-10r
     - ndps_top
     - final stage on top-10's detailed route (no ECO round); sign-off checks with --only
     - -83.3 (final); -83.3 (sign-off)
     - -2,158.7 (final)
     - -183.5 (final); -183.5 (sign-off)
     -
     - 59 after the route; 57 in sign-off
     -
     - closure5.rst, section 5
   * - top-10, first ECO round
     - ndps_top
     - top-10's route, first ECO round (SPEF alone, incremental global route; a first try with the estimate form stopped with DRT-0206), final, GDS; sign-off checks with --only
     - -28.1 (final); -28.0 (sign-off)
     - -86.1 (final)
     - +12.0 (final); passes in sign-off
     -
     - 1 after the ECO route; 1 in sign-off (VSS short)
     -
     - closure5.rst, sections 5 and 8
   * - top-10, second ECO round
     - ndps_top
     - top-10's first ECO round, second round (eleven port registers to earlier leaves, long-wire buffers, 36 hold buffers; a first try was stopped by the out-of-memory killer), final, GDS; sign-off checks with --only
     - +3.1 (final); passes in sign-off
     - 0 (final)
     - +11.0 (final); passes in sign-off
     -
     - 0 after the ECO route; routing passes in sign-off
     -
     - closure5.rst, section 10
   * - top-10, third ECO round
     - ndps_top
     - top-10's second ECO round, third round (four slew drivers sized up, three port registers to a nearer leaf, 15 hold buffers, 41 nets rerouted), final, GDS; whole sign-off run with --record
     - +3.0 (final)
     - 0 (final)
     - +13.0 (final)
     -
     - 0 after the ECO route (six passes)
     -
     - closure5.rst, section 11
   * - eco-10
     - ndps_top (ECO revision)
     - top-10's first ECO round, third-loss form of the patch (cone copy 117 cells, 8 register-read buffers), ECO placement and route, final on the route, GDS; sign-off checks with --only
     - +1.6 (stage, estimates); -285.4 (final); -285.4 (sign-off)
     - -3,397.2 (final)
     - -9.2 (final)
     -
     - 0 after the ECO route (nine passes)
     -
     - eco_revision.rst, sections 10 and 11
   * - eco-10r
     - ndps_top (ECO revision)
     - eco-10's route, repair round of the ECO stage (17 long-wire and 22 hold buffers, 164 cells added), final, GDS; sign-off slack, electrical and frozen with --only
     - -86.4 (final); -86.4 (sign-off, 8 endpoints)
     - -475.3 (final)
     - +11.0 (final); passes in sign-off
     -
     - 0 after the route
     -
     - eco_revision.rst, section 11
   * - eco-11
     - ndps_top (ECO revision)
     - top-10's third ECO round, patch with kept nets mapped with the speed script (cone copy 113 cells, 8 register-read buffers), ECO placement and route, final, GDS; sign-off checks with --only
     - -20.8 (stage, estimates); -193.5 (final); -193.5 (sign-off, 143 endpoints)
     - -5,571.9 (final)
     - +13.0 (final)
     -
     - 0 after the ECO route (eight passes)
     -
     - eco_revision.rst, sections 12 and 13
   * - eco-11r
     - ndps_top (ECO revision)
     - eco-11's route, repair round of the ECO stage (4 drivers sized up, 10 buffers, 2 hold buffers, 133 cells added), final, GDS; sign-off checks with --only
     - -9.5 (final)
     - -24.8 (final)
     - +14.6 (final)
     -
     - 4 after the route (M3 spacings at u_slice1's north edge)
     -
     - eco_revision.rst, section 13
   * - top-11
     - ndps_top
     - top-10's third round through the fourth ECO round (partition inputs' slew, setup repair to 12 ps, 3 port registers to nearer leaves), final, GDS; whole sign-off run (recorded), checks-final, checks-cases, scan-shift
     - +3.5 (final); +3.1 (sign-off)
     - 0
     - +14.2 (final and sign-off)
     -
     - 0 after the route (eight passes, 420 to 0)
     -
     - closure5.rst, section 12
   * - eco-12
     - ndps_top (ECO revision)
     - top-10's third round, revision stage with nearer copies of far base nets (24 inputs moved), ECO placement and route, final on the route
     - -12.7 (stage, estimates); -233.9 (final)
     - -1,596.7 (final)
     - +13.0 (final)
     -
     - 0 after the ECO route (nine passes)
     -
     - eco_revision.rst, section 14
   * - eco-12r
     - ndps_top (ECO revision)
     - eco-12's route, repair round of the ECO stage (7 buffers, 3 hold buffers, 111 cells resized), final, GDS
     - -52.0 (final, 1 endpoint)
     - -52.0 (final)
     - +14.8 (final)
     -
     - 0 after the route (eight passes)
     -
     - eco_revision.rst, section 14
   * - eco-13
     - ndps_top (ECO revision)
     - top-11, cone copy against its netlist, revision stage with nearer copies and far reads (8 buffers beside base drivers), ECO placement and route, final on the route
     - +3.1 (stage, estimates); -153.8 (final)
     - -1,020.7 (final)
     - +14.2 (final)
     -
     - 0 after the ECO route (nine passes)
     -
     - eco_revision.rst, section 14
   * - eco-13r
     - ndps_top (ECO revision)
     - eco-13's route, repair round of the ECO stage (7 buffers, 4 hold buffers, 113 cells resized; 140 cells added, 58 moved), final, GDS; sign-off checks with --only
     - -12.6 (final and sign-off, 14 endpoints on the base's reset paths)
     - -63.9 (final)
     - +15.0 (final and sign-off)
     -
     - 0 after the route (five passes); routing passes in sign-off
     -
     - eco_revision.rst, section 14
   * - search-5
     - ndps_search
     - close-1's first round, final stage with two SLVT swaps on the scan_out[0] path (final_vt_swap), views, GDS; whole sign-off run (recorded)
     - +7.95 (sign-off)
     - 0
     - +3.07 (sign-off)
     -
     - 4 in sign-off, at the keep-out's west edge (unchanged)
     -
     - closure6.rst, section 1
   * - search-6
     - ndps_search
     - close-1's first round, second ECO round with V4 kept out of the keep-out's M4 obstruction grown by 0.15 um (4 nets freed), final, views, GDS; set aside
     - +6.7 (final)
     - 0
     - +4.4 (final)
     -
     - 23 after the route (12 shorts, 8 V4 cut shorts, 3 spacings), along the keep-out's west edge
     -
     - closure6.rst, section 5
   * - top-12
     - ndps_top
     - top-11's fourth round, extraction, threshold swap of the allocator loop's paths (380 cells to SLVT, no wire changed), final with search-5's views, GDS; checks-final, scan-shift; whole sign-off run (recorded)
     - +14.2 (final and sign-off); allocator loop +175.1
     - 0
     - +8.6 (final and sign-off)
     -
     - 0 (top-11's route)
     -
     - closure6.rst, sections 2 to 4
   * - eco-13s
     - ndps_top (ECO revision)
     - eco-13r's 5_4_eco, extraction, second repair round of the ECO stage (4 cells resized, 11 nets rerouted), threshold swap (317 cells), final with search-5's views, GDS; whole sign-off run (recorded)
     - -2.2 (final before the swap); +11.7 (final and sign-off)
     - 0 (final)
     - +10.3 (final and sign-off)
     -
     - 0 after the route (seven passes); routing passes in sign-off
     -
     - eco_revision.rst, section 15
   * - search-3
     - ndps_search
     - close-1's first round, second ECO round with an M4 strip beside the keep-out (three tries: DRT-1231 twice on one scan input, then its neighbourhood freed ahead of the route), final, views, GDS; set aside
     - +7.3 (final)
     - 0
     - +4.9 (final)
     -
     - 14 after the route (10 against the strip); 4 in sign-off, at the keep-out's west edge
     -
     - closure5.rst, section 4
   * - search-4
     - ndps_search
     - search-3's second round, third ECO round with every cell moved out of a 0.5 um band around the keep-out and M1 to M4 blocked in it (a first try stopped in the placement check on the fixed end caps), final, views, GDS; set aside
     - +6.4 (final)
     - 0
     - -6.8 (final)
     -
     - 102 after the route, all along the band's west side
     -
     - closure5.rst, section 9
   * - close-6
     - ndps_slice
     - search-start mend's RTL, from empty: route, four ECO rounds (the fourth with an M3 strip along SRAM bank 3's north edge), final, views, GDS
     - +5.9 (final); +7.1 (sign-off)
     - 0
     - +11.7 (final and sign-off)
     - 0
     - 1 after the route; 61, 253, 1 and 2 (shorts with the strip, removed with it) after the rounds; routing and DRC pass in sign-off
     - 2,797 (sign-off)
     - closure7.rst, section 1
   * - search-7
     - ndps_search
     - M5 closed over the keep-out, from empty: route, four ECO rounds (the first, with every wire freed, stopped with GRT-0232 and was run again incrementally), final, views, GDS
     - -9.1 (global route); +8.8 (final)
     - 0
     - +5.2 (final)
     - 0
     - 33 after the route; 1, 1, 0 and 0 after the rounds
     - 55.49 % (own final check)
     - closure7.rst, section 2
   * - top-13
     - ndps_top
     - search-start mend's RTL with close-6's and search-7's views: placed, tree, global route, detailed route, four ECO rounds (the third stopped once with FLW-0130 and ran again), threshold swap, edge route stage, final, views, GDS
     - -94.7 (global route); +15.6 (final); +15.6 (sign-off)
     - -1,013.5 (global route); 0 (final)
     - -19.3 (global route); +9.2 (final); +9.2 (sign-off)
     - 0
     - 12 after the route; 2, 40, 1 and 17 after the rounds, 7 after the edge stage (shorts with the strips, removed with them); routing and DRC pass in sign-off
     - 3,463.5 (sign-off)
     - closure7.rst, section 4
   * - eco-14
     - ndps_top-eco
     - the ECO revision on top-13's final: cone copy, revision stage, two repair rounds, threshold swap, final, views, GDS
     - +6.0 (revision stage, estimates); +12.0 (final); +12.0 (sign-off)
     - 0 (final)
     - +9.9 (final); +9.9 (sign-off)
     - 0
     - 0 after the revision stage's route and after each repair round
     - 3,488.4; 195 cells added, over the 150 of the goal (sign-off)
     - eco_revision.rst, section 16
   * - eco-15
     - ndps_top-eco
     - trial on top-13's final with the revision's new repair margin (8.2 ps) and far-read rule: revision stage, two repair rounds, threshold swap, final, GDS
     - +5.8 (revision stage, estimates); +11.4 (final); +11.4 (sign-off)
     - 0 (final)
     - +9.3 (final); +9.3 (sign-off)
     - 0
     - 0 after the revision stage's route and after each repair round; routing and DRC pass in sign-off
     - 3,482.7; 141 cells added (sign-off, whole run: 30 passed, goals failed only on the pending row that no longer has a miss)
     - eco_revision.rst, section 17
   * - top-14
     - ndps_top
     - the search-start mend's RTL on close-6's and search-7's derated views: placed, tree, global route; detailed route, which did not end: the build folder is gone, and nothing after the global route was read
     - -77.1 (global route)
     - -475.8 (global route)
     - -52.8 (global route)
     - 0
     -
     -
     - correlation.rst, section 8
   * - close-7
     - ndps_slice
     - from empty, files of commit ed56ea5 through the route and 453267a in the ECO rounds (seven threads): route, three ECO rounds, final and GDS; figures after the second round not read, build folder gone
     - -5.7 (global route); +9.5 (second round, legalized)
     - -21.2 (global route)
     - +10.5 (second round, legalized)
     - 0
     - 1 after the route; 61 after the first round, about 219 after the second
     -
     - closure8.rst, section 1
   * - search-8
     - ndps_search
     - from empty, as close-7 (seven threads): route, two ECO rounds (the first stopped twice with DRT-1231 and freed the nets around the named pins), third round running; build folder gone
     - +1.4 (global route); +8.4 (second round, legalized)
     - 0
     - +1.9 (global route); +5.0 (second round, legalized)
     - 0
     - 124 after the route; 952 after the first round, about 83 after the second, 18 in the third round's route when last read
     - 53.5 % (placement)
     - closure8.rst, section 1
   * - close-8
     - ndps_slice
     - from empty, files of commit c69088d (seven threads): route, six ECO rounds (the first stopped once with GRT-0232 and ran again with the wires freed after the global route; the fifth and sixth added to the flow), final, views, GDS; own final check, scan shift; whole sign-off run (recorded)
     - -5.7 (global route); +10.1 (final and sign-off)
     - -21.2 (global route); 0 (final)
     - +13.8 (global route); +10.7 (final and sign-off)
     - 0
     - 2 after the route; 4, 1, 1, 3, 1 and 2 (the last two shorts with the strip, removed with it) after the rounds
     - 2,796.2 (sign-off); 51.77 % (own final check)
     - closure8.rst, section 2
   * - search-9
     - ndps_search
     - from empty, files of commit c69088d (seven threads): route, four ECO rounds; fifth round running when these records were written
     - +1.4 (global route); +8.7 (third round, legalized)
     - 0
     - +1.9 (global route); +5.1 (third round, legalized)
     - 0
     - 124 after the route; 952, 22, 18 and 47 after the rounds
     - 53.5 % (placement)
     - closure8.rst, section 3

Utilization in parentheses is standard-cell area over the core less macros
and blockages. The run names are those used in the records.
