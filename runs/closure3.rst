========================================
Gardena-NDPS closure record, third round
========================================

This record continues the closure record into its third round. Run
top-6 took the top from top-5's placement to the global route with the
present tree stage, and run top-7 routed top-5m's global route in detail
and took it through the ECO stage. Run close-4 laid the slice out again
from close-3's placement with a changed far-sink step, and the search
partition's close-1 database went through its second ECO round. Each run
was made in a build folder of its own from a copy of the repository at
the commit named, with the thread count given, while the machine ran
three such runs at once. A figure is the flow's own stage report unless
it is named as sign-off's; figures named as the port-arrival report come
from scripts/port_arrival.tcl.

1 Slice port registers
======================

Sign-off's port-register skew is the distance of each port register's
clock arrival from the mean arrival of all clock pins at SS (limit 52 ps).
The port-arrival report reads the same figure from the flow's database:
on close-2's final database and SPEF it gave +62.1 ps at
u_input.beat_tone[2], where sign-off's clocks check read 61.0 ps.

On close-3's global route the far-sink step of commit c9a815a had put
four input port registers (u_input.beat_symbol[1], beat_tone[2], [8] and
[9]) behind a BUFx4 driven from their leaf buffer's output. The buffer
added its own 41.5 ps to the leaf's, so the registers came 70.6 ps after
the mean. In commit 11c1118 a far-sink buffer that serves only registers
takes its clock from the leaf buffer's input, so that it stands in for the
leaf; SRAM and partition clock pins keep the insertion that the macro
step gave them.

.. list-table::
   :header-rows: 1

   * - Port-arrival report
     - close-2 (final, SPEF)
     - close-3 (global route)
     - close-4 (global route)
   * - Latest port register from the mean
     - +62.1 ps (u_input.beat_tone[2])
     - +70.6 ps (u_input.beat_symbol[1])
     - +38.2 ps (u_readport.request_code[0])
   * - Earliest port register from the mean
     - -14.2 ps
     - -12.9 ps
     - -16.7 ps
   * - Far-sink buffers (of them driven from the leaf's input)
     - none
     - 22 (0)
     - 22 (20)

Close-4's tree stage read setup -7.4 ps and hold +11.9 ps, and its global
route -22.6 ps and -1.8 ps (close-3: -13.8 and -1.0 ps). Close-3's
detailed route was stopped in its first pass once close-4's global route
had shown the change.

2 Top global route with the present tree stage (top-6)
======================================================

Top-6 started from top-5's placement with the flow of commit 606ca8b
less the change of section 1 (the far-sink buffers were still driven from
the leaf's output), at eight threads, with the slice's close-2 and the
search partition's close-1 views. The tree stage read setup +1.4 ps and
hold +12.7 ps (17 registers moved to a nearer leaf, 8 far-sink buffers).
The global route ended without overflow, but its estimates read setup
-425.7 ps (TNS -41,590 ps) and hold -69.7 ps (TNS -2,737 ps), and the
allocator loop -170.7 ps.

The worst hold path is a scan hop into u_xbar.g_engine[1].line_bank[0][2],
whose clock arrived 136 ps after its launch register's. Its leaf buffer
hangs on clknet_4_1__leaf_core_clk_regs, which runs from (137, 101) um to
eight leaf buffers, seven of them at x = 65 um: the router had taken this
net over 353 um of guides (244 um of them on M5) against 177 um in top-5m,
built from the same tree, so the eight leaves saw 345 ps of input slew
and 322 ps of arrival (top-5m: 115 ps and 249 ps). Summed over all 449 to
457 clock nets the guides were 18,151 um in top-5m and 18,197 um in
top-6: the router detours single clock nets differently from run to run.
These nets carry no non-default rule (only the roots do), so congestion
iterations treat them as any other net. Top-6 was not routed further, and
top-7 took top-5m's global route instead.

3 Top detailed route and ECO stage (top-7)
==========================================

Top-7 took top-5m's global route (flow of commit 4473de2 for the tree,
no far-sink buffers) into the detailed route of commit 606ca8b at eight
threads, started alone among the top's runs at 02:17 and beside the
slice's and the search partition's runs (15 threads in all). The route
kept the level's ten passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Violations
     - 24,344
     - 10,300
     - 9,445
     - 3,670
     - 2,045
     - 1,437
     - 977
     - 754
     - 697
     - 591
     - 497
   * - Minutes
     - 18.8
     - 23.0
     - 16.6
     - 16.2
     - 11.1
     - 10.7
     - 10.6
     - 10.4
     - 10.2
     - 11.7
     - 13.7

The route took 2 h 37 min, with a peak of 13.6 GB, and left 497
violations (353,603 vias). They lie in the north strip alone: 485 of them
between x = 160 and 240 um and y = 180 and 196 um, where the job table,
the allocator and the crossbar's bank registers sit above the search
partition; 164 on M2, 146 on M3 and 139 on M4 (184 end-of-line keep-outs,
116 shorts, 105 spacings).

The first ECO round read the route's extraction: setup -183.0 ps at 123
endpoints (against -427.2 ps on the global route's estimates), hold
-3.3 ps at 93 endpoints, 244 slew violations. It resized 64 cells and
inserted 180 buffers for slews, 21 port buffers, resized 224 cells for
setup (+6.6 ps on its own estimates, 0 endpoints left) and inserted 105
hold buffers (+15.0 ps), then freed the wires of 1,261 nets (the changed
ones and those of the 497 violations) and routed again.

The first round's route did not converge in the time left: its first
pass ended with 13,424 violations, and the round was stopped at 05:46 so
that the final stage, the GDS and a whole sign-off run could be made on
the detailed route itself. The final stage, run on 5_2_route (the
route's database, without the round's repairs), read setup -353.6 ps
(TNS -26,021 ps) and hold -3.3 ps on its own extraction, where the
round had read -183.0 ps after its slew repair and port buffers.

4 Slice close-4 to GDS
======================

Close-4 ran at four threads from close-3's placement (close-1's) with the tree stage
of commit 11c1118 and the ECO stage of commit 606ca8b (two rounds), then a
third round with commit 7593205.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tree
     - setup -7.4 ps, hold +11.9 ps; 488 hold buffers; 33 registers moved to a nearer leaf, 22 far-sink buffers (20 driven from the leaf's input)
   * - Global route
     - setup -22.6 ps, hold -1.8 ps on its estimates
   * - Detailed route (1 h 2 min)
     - 6,103, 1,320, 1,092, 124, 31, 23, 12, then 1 violation in its last four passes
   * - First ECO round
     - 11 slew nets (21 buffers), 3 port buffers, 27 setup and 46 hold endpoints (71 buffers); route in full (21,909 nets) to 1 violation
   * - Second ECO round
     - 2 setup and 7 hold endpoints; 18 nets routed again, 140, 92, 92, 6, then 1 violation
   * - Third ECO round
     - no setup endpoint under 5 ps, 1 hold endpoint; 38 nets near the violation freed as well, 236, 87, 90, then 1 violation
   * - Final (constraints read after the SPEF)
     - setup +5.5 ps, hold +13.2 ps
   * - Port-arrival report on the final database and SPEF
     - latest port register +45.8 ps from the mean (u_readport.request_code[0]), earliest -16.1 ps

The violation that all three rounds left is one M3 spacing between net
_17552_ (a despread register's output) and SRAM bank 3 at (47.5, 168.8)
um. Close-2, built from the same placement with the tree stage of commit
70ffac1, had none there.

5 Search partition, second ECO round
====================================

The second round on close-1's first-round database (flow of commit
aae83ab, three threads) inserted 2 hold buffers and freed the wires of 8
nets (the 4 violations' nets and the changed ones). Its incremental route
read 286 and then 227 violations and stopped in its third pass with
DRT-1231 (g_engine[4].u_engine.g_lane[0].u_lane.u_mac_imag.held_carry[9]/SI
had no access point); the stage then freed all 63,467 signal wires and
routed again from the guides, as it is written to do. That route took
2 h 20 min at three threads (16.9 GB) and ended with 235 violations
(10,759 after its first pass; 225 of them M2 and M1 spacings spread over
the west half), against 4 after the first round. Its final read setup
+9.5 ps and hold +2.9 ps. The first round's database stays the
partition's best, and its whole sign-off run was made again with
--record (section 6).

6 Whole sign-off runs
=====================

Each run was `signoff run signoff/LEVEL.toml -j 3`, the partitions' with
`--record`, from commits 606ca8b to 7593205, which differ in the flow
only, not in any sign-off input. The slice's and the search partition's runs
read the pending rows as they stood at their start; the rows that the
runs showed to be stale were removed afterwards.

.. list-table::
   :header-rows: 1

   * - Level and database
     - Verdict
     - Figures
   * - ndps_slice, close-4 (three ECO rounds)
     - SIGNOFF OPEN, 27 passed; open: routing
     - setup +5.5 ps, hold +13.0 ps; port-register skew 44.9 ps (limit 52), worst clock slew at TT 29.3 ps (limit 60); DRC, LVS, slew limits, equivalence, RTL comparison, gate-level simulation, IR and power pass; routing: the one M3 spacing of section 4
   * - ndps_search, close-1 after its first ECO round
     - first run SIGNOFF FAIL, 27 passed; failed: record; open: routing; second run SIGNOFF OPEN, 27 passed; open: routing
     - setup +7.9 ps, hold +3.1 ps; routing: the 4 M4 violations at the keep-out's west edge (x = 47.5 um); record failed only on its own pending row, which said that the last run had been made without --record; with the row removed, a second recorded run ended SIGNOFF OPEN, 27 passed, open: routing
   * - ndps_top, top-7 (final stage on the detailed route)
     - no verdict: its drc and mutants checks were still running 70 minutes after the start, when this record was written
     - setup -352.0 ps at SS (220 of 7,713 endpoints), scan_out[1] -71.2 ps, -82.8 ps at TT; hold passes; 936 pins over the slew limit at SS (worst 1.8 ns at clock-gate SE pins); 39 LVS shorts; routing passes 4 of 26 items; RTL comparison, clocks, crossings, equivalence, gate-level simulation, grid, IR and power pass

The slice's first whole run of close-4 had been started with the clocks
row of the pending file still in place and was stopped once its clocks
check had passed and failed on that row alone; the recorded run above
followed with the row removed. On the top, the RTL comparison, which
rejected 1,243 registers in top-3's final netlist, now passes on a
netlist of the register-keeping synthesis, and hold, clocks and
crossings pass too. Top-7's run was made in a copy of the repository
with its own build folder, whose pending rows were still those of top-3,
so its rtl, crossings and clocks checks failed only on those rows.

7 Not run in this round
=======================

- The top's ECO rounds to completion, and with them a top database whose
  setup, slews and router violations are repaired.
- A top tree built for close-4's views (top-7's was built for close-1's,
  236.2 ps at SS against close-4's 238.0 ps).
- The search partition laid out again with room beside the keep-out.
- The ECO revision's layout on a routed top, `make handoff` for both
  revisions, and the release run from a clean checkout.

8 Own checks on the new databases
=================================

`make checks-final THREADS=4` and `make checks-cases THREADS=4` ran at
commit 7593205 on close-4, the search partition's close-1 database after
its first ECO round and top-7 (466 s for the final checks):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func
     - setup -352.0 ps at SS (TNS -25,989 ps; inputs of u_slice0, u_slice2 and u_slice3 from the top at -45.9, -111.0 and -204.7 ps; -1.1 ps inside u_slice0), hold -28.9 ps at FF (TNS -1,647 ps)
   * - Flat timing, shift
     - setup +147.5 ps at SS, hold -11.8 ps at FF (at u_slice3's inputs)
   * - Timing of each level against its own views
     - pass at both corners and in both modes at all three levels
   * - Slice final checks
     - pass: utilization 51.78 % against 52 %, SLVT share 0.20 %, clock slew
   * - Search final checks
     - fail: utilization 55.40 % against 54 %, and 2 routed M1 to M4 shapes in the keep-out (the router's shorts at its west edge); keep-out cells, supply wires, blockage and obstructions, SLVT share (0.23 %) and clock slew pass
   * - Top final checks
     - pass: channels (at most 11.992 um against 12 um), keep-out, SLVT share 0.23 %, clock slew 172.0 ps at u_slice0/core_clk against 320 ps
   * - IR drop
     - pass at each level and summed
   * - Failing cases
     - 9 of 9 bad inputs fail on the item named
   * - Scan shift on the final netlists (`make scan-shift`)
     - slice 3 chains in 763 cycles, search partition 2 chains, whole chip 16 chains in 2,153 cycles pass; the five bad chains are refused
   * - Reset X check (`make reset-xcheck`)
     - pass at all three levels; the bad input is refused

Hold at FF in flat timing misses by 28.9 ps where the top's own view-based
timing and sign-off pass: top-7's tree was built for close-1's slice views
and has had no ECO round.

9 Report excerpts
=================

Lines from the stage logs (logs/ of each run's build folder), the
sign-off runs' output and the own checks' reports, shortened where
marked:

.. code-block:: text

   close-4      cts    [INFO FLW-0103] 22 buffers for clock sinks farther than 25 um from their driver, 20 of them driven from the leaf's input
   close-4      cts    [INFO FLW-0051] cts setup WNS -7.4 TNS -8.1, hold WNS 11.9 TNS 0.0 ps
   close-4      grt    [INFO FLW-0051] grt setup WNS -22.6 TNS -93.7, hold WNS -1.8 TNS -5.4 ps
   close-4      eco 3  [INFO FLW-0096] 38 nets near 1 violations of the last round freed
   close-4      eco 3  [INFO FLW-0091] 39 nets rerouted, 1 router violations read
   close-4      signoff  fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: _17552_ and inst:g_bank[3].u_bank.u_ram at 47.565 168.774 um
   close-4      signoff  SIGNOFF OPEN ndps_slice (not signed off): 27 passed; open: routing
   search r2    eco 2  [ERROR DRT-1231] Pin g_engine\[4\].u_engine.g_lane\[0\].u_lane.u_mac_imag.held_carry\[9\]$_DFF_P_/SI does not have access point
   search r2    eco 2  [WARNING FLW-0094] detailed route stopped (DRT-1231); wires of all 63467 signal nets freed
   search r1    signoff  SIGNOFF OPEN ndps_search (not signed off): 27 passed; open: routing
   top-6        grt    [INFO FLW-0051] grt setup WNS -425.7 TNS -41590.1, hold WNS -69.7 TNS -2737.0 ps
   top-7        final  [INFO FLW-0051] final setup WNS -353.6 TNS -26021.3, hold WNS -3.3 TNS -5.8 ps
   top-7        signoff  fail setup/func/SS: -0.35202 ns (at least 0), u_xbar.g_engine[4].bank[2]$_DFF_P_/QN to u_xbar.g_engine[4].east_data[19]$_DFF_P_/D; 220 of 7713 endpoints miss
   top-7        signoff  fail shorts: 39 shorts: VDD to VSS to _00305_ to _04854_, ... (shortened)
   checks       flat slow func   FAIL  setup WNS  -352.0 ps
   checks       flat fast func   FAIL  hold WNS   -28.9 ps
   checks       final slice      PASS  utilization  51.78 % against 52 % (2846 um2 of cells, diodes and taps in 5496 um2)
   checks       final search     FAIL  utilization  55.40 % against 54 % (7855 um2 of cells, diodes and taps in 14179 um2)
