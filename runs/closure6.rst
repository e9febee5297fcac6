========================================
Gardena-NDPS closure record, sixth round
========================================

This record continues the closure record into its sixth round. The flat
check's last miss and the allocator loop's margin were both taken on the
routed databases by threshold swaps, which change no cell's place and no
wire: the search partition's final stage gives two named cells of one
scan output path their SLVT twins, and a new stage after the top's last
ECO round does the same for the allocator loop's paths. Each run was made
in a build folder of its own from a copy of the repository at the commit
named, with the thread count given. A figure is the flow's own stage
report unless it is named as sign-off's.

1 The search partition's scan output (search-5)
===============================================

The flat check on top-11 (fifth closure record, section 12) failed at SS
in the functional mode on one path, -4.3 ps from the search partition's
last scan register of chain 0 to the top's scan_out[12] port, where the
top view read +2.3 ps:

.. code-block:: text

   u_search/u_dispatch.pin_tone_first[6]$_DFF_P_/QN  SDFHx1_ASAP7_75t_L    99.1 ps
   u_search/scan_out_buffer_0/Y                      BUFx2_ASAP7_75t_L     63.9 ps  (16.2 fF)
   place2901/Y                                       BUFx6f_ASAP7_75t_SL   61.0 ps
   wire165/Y                                         BUFx16f_ASAP7_75t_SL  59.7 ps
   scan_out_buffer_12/Y                              BUFx12f_ASAP7_75t_SL  20.4 ps
   slack                                             -4.3 ps

The top's three buffers were SLVT already, and the fourth round's setup
repair to 12 ps had not sped them up. The partition's port buffer is a
BUFx2 that drives 16.2 fF of the top's wire, where the partition's own
constraints load its outputs with 10 fF. A probe on the search
partition's close-1 database (first ECO round, its SPEF, 16.2 fF set at
the pin) gave both cells their SLVT twins: the path to scan_out[0] took
35.4 ps less at SS (rising, 438.6 to 403.2 ps), and the register's
shortest path inside the partition kept 41.1 ps of hold at FF.

The final stage now gives the cells that a level names (final_vt_swap)
their SLVT twins, which have the same footprint and pins, and stops on a
cell that is missing or has no such twin (commit 818e7a9). The search
partition names these two. Run search-5 took close-1's first round
(5_3_eco) through that final stage, its three timing views (one session
a corner) and its GDS, four threads:

.. code-block:: text

   [INFO FLW-0152] u_dispatch.pin_tone_first[6]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
   [INFO FLW-0152] scan_out_buffer_0 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   [INFO FLW-0153] 2 cells swapped to SLVT

The abstract (LEF) came out byte for byte the same as close-1's, and so
did the mean clock arrivals of the three views (232.2, 143.5 and 175.6
ps). With these views, top-11's fourth round read +14.7 ps of setup in
the final stage (+3.5 ps before), and ``make checks-final`` on it (files
of commit 818e7a9, three jobs, 669 s) passed flat timing in both modes
and at both corners: setup +6.8 ps at SS (inside u_slice2; u_search's
outputs +17.1 ps), hold +0.2 ps at FF (fft2_i[9] into u_slice2).

2 The allocator loop (top-12)
=============================

The specification keeps 150 ps of the allocator loop's slack for the
ECO, and top-11 read +115.8 ps on its routed loop. The worst loop paths
run 20 levels over up to 262 um between the engines' pointer registers
(u_alloc.g_engine[6].bank_now[1] to u_alloc.g_engine[3].bank_next[0]),
in a top whose cells were 0.43 % SLVT. A probe on top-11 with
search-5's views, which gave every LVT cell of a loop path under 150 ps
its SLVT twin, took the loop to +151.9 ps with 286 cells, setup to +14.5
ps and hold to +10.0 ps.

A new stage after the top's last ECO round (flow/vt_loop.tcl, 5_7_vt,
commits 2799989 and aab934a) times the round's database on its own
extraction and swaps every LVT or RVT cell on a loop path under the
level's target of 155 ps, 5 ps above the specification's figure as the
setup repairs keep, finding the paths again after each pass (up to four
passes). Then it does the same for every path of the design under 5 ps
of setup slack, and it stops if hold falls below zero. No cell moves and
no wire changes. Run top-12 took top-11's fourth round through it (four
threads) and through the final stage and GDS with search-5's views:

.. code-block:: text

   [INFO FLW-0155] before the swap: allocator loop 115.8 ps, setup 14.7 ps, hold 14.2 ps
   [INFO FLW-0156] loop pass 1: 280 loop paths under 155 ps, 380 cells swapped;
                   allocator loop 175.1 ps, setup 14.2 ps, hold 8.6 ps
   [INFO FLW-0051] final setup WNS 14.2 TNS 0.0, hold WNS 8.6 TNS 0.0 ps

   allocator loop, final stage:
    175.1  u_alloc.g_engine[2].bank_now[12] -> u_alloc.g_engine[7].last         17 levels, 192.4 um
    178.3  u_alloc.g_engine[2].bank_now[12] -> u_alloc.g_engine[7].bank_next[0] 18 levels, 222.8 um

The first pass left no loop path under the target. The stage was first
run with commit 2799989, before its pass over the whole design's setup
margin; run again with commit aab934a on the same input, it swapped the
same 380 cells and read the same figures, the whole design's worst setup
path standing at +14.2 ps. The top's SLVT share rose from 0.43 % to
1.93 % (488 of 25,280 cells; at most 28 %). The routed picture is the
same as top-11's, since no wire changed.

3 Own checks on top-12
======================

``make checks-final`` on close-5, search-5 and top-12 (files of commit
aab934a, three jobs, 537 s):

.. code-block:: text

   PASS  timing_flat (SS setup and FF hold, func and shift)
         slow func   setup +6.8 ps  u_slice2/u_coarse.latest_group -> u_slice2/u_coarse.u_x.first[25]
                                    u_search outputs +17.1 ps (was -4.3 ps on top-11)
         fast func   hold  +0.2 ps  fft2_i[9] -> u_slice2/u_input.beat_i[9]
         slow shift  setup +113.6 ps, fast shift hold +5.7 ps
   PASS  final_ndps_slice, final_ndps_top (SLVT share 1.93 %), IR drop at
         every level and summed, every view's timing
   FAIL  final_ndps_search  utilization 55.40 % against 54 %; 2 routed M1 to M4
                            shapes in the keep-out (unchanged)

``make checks-cases`` on the same databases (two jobs) made all 10 bad
inputs fail on the item named, and ``make scan-shift`` (three jobs)
passed on the slice (3 chains, 763 cycles), the search partition (2
chains, 2,153 cycles) and the whole chip (16 chains, 2,153 cycles), with
the bad chains refused.

4 Sign-off
==========

The search partition's whole run was made with --record on search-5
(files of commit 818e7a9, three jobs, 2,606 s):

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs, crossings,
         electrical, parasitics, slack, corners, ... drc, mutants, goals
   OPEN  routing   5 of 7 items passed (the 4 violations at the keep-out's west edge)
   figures: setup_slack_ns=0.00795 hold_slack_ns=0.003068 power_mw=31.046
   SIGNOFF OPEN ndps_search (not signed off): 27 passed; open: routing

The slice's whole run was made again on close-5 (files of commit
aab934a, four jobs, without --record, in the same output folder as the
other levels' runs): SIGNOFF PASS, 29 passed, its figures within the
record (setup +5.1 ps, hold +12.8 ps, power 27.511 mW).

The top's power figure is the command's: each partition copy counts with
its own whole run's power when the command finds that run beside the
top's, and with its Liberty view's (none) otherwise. top-10's third
round was signed off beside both partitions' runs and read 151.523 mW;
top-11's run found neither and read 10.439 mW, which is the top's own
cells alone: 151.523 = 10.439 + 4 x 27.511 + 31.046 mW. A run of the
levels and power checks alone on top-12 (files of commit aab934a,
without --record), beside the slice's and search-5's runs, read 151.55
mW, and the levels check passed the slice and left the top open on the
search partition's OPEN run.

The top's whole run was made with --record on top-12 (files of commit
2799989, which differ from aab934a's only in the threshold swap stage;
four jobs, beside the ECO revision's whole run; DRC on the
die's 160 windows ended last, after 5,614 s):

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, power, ir,
         drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
         constrained, exceptions, goals
   OPEN  levels
   slack    setup/func/SS +14.2 ps  u_reset.top_rst_n -> u_xbar.rd_req_valid[7]
            hold +8.6 ps; output setup +21.8 ps (u_search/scan_out[1] -> scan_out[13])
   clocks   port-register skew 41.7 ps (at most 52.1 ps)
   figures: setup_slack_ns=0.014195 hold_slack_ns=0.008631 power_mw=10.461
   SIGNOFF OPEN ndps_top (not signed off): 28 passed; open: levels

The levels and power checks alone were then run again with --record
beside the slice's and search-5's runs (files of commit 2799989): power
151.55 mW, and levels open on the search partition's run alone. The
top's figures in the run record are those of the two runs. The top
passes every check of its own; it is open only because the search
partition is.

5 Search partition: V4 kept out beside the keep-out (search-6)
==============================================================

search-5's four router violations (section 4) read, in its DEF, as the
M4 landings of V4 cuts from M5 tracks that cross the keep-out's west
edge:

.. code-block:: text

   _039112_  M4 (46.557 -> 47.580, y 87.708), VIA45 at x 47.580, M5 north to y 115.212
   net2213   M4 (45.981 -> 47.676, y 88.956), VIA45 at x 47.676, M5 south to y 71.772
   _030515_  M4 (47.313 -> 47.484, y 107.388), VIA45 at x 47.484
   _039022_  M4 (47.385 -> 47.484, y 86.220), VIA45 at x 47.484
   keep-out obstruction on M1 to M4 from x 47.547 um (the keep-out itself from 47.664 um)

M5 is free over the keep-out, so the router dropped from M5 to M4 at
the edge itself. The ECO stage got a step for this (flow/eco.tcl, level
settings eco_keepout_via_round and eco_keepout_via_margin): in the round
named, V4 is blocked over each M4 obstruction of the block grown by the
margin, for that round's route only, and the wires of every net with a
V4 cut there are freed. Run search-6 took close-1's first round (its own
extraction) through a second round with a margin of 0.15 um, eight
threads, with the step as the commit after 8d16083 holds it and the two
settings (round 2, 0.15 um) in the search partition's setup for this run
only:

.. code-block:: text

   [INFO FLW-0131] routing obstruction on M4, 0.1 um along the west edge of the obstruction
   [INFO FLW-0163] V4 obstruction over (47.397, 73.710) - (87.945, 114.234) um
   [INFO FLW-0164] 4 nets with a V4 cut beside the keep-out freed
   [INFO FLW-0136] wires of 143 nets around ...held_carry[9]$_DFF_P_/SI freed ahead of the route
   route   739, 277, 273, 26, 26, 23, 23, 23 and 23 violations (57 min)
   left    12 shorts, 8 cut shorts on V4 and 3 spacings along the same edge (x 47.40 to
           47.74 um), on 7 nets, 4 of them the freed ones
   final   setup +6.7 ps, hold +4.4 ps

The router set 8 V4 cuts inside the V4 obstruction where it found no
other landing, so the obstruction moved the violations rather than
removing them. This is the fourth round aimed at them (search-2, search-3
and search-4 before it), and none cleared them. The step stays in the ECO
stage for the record, and no level sets it; search-5 stays the search
partition's result, and its row of signoff/pending stays.
