==========================================
Gardena-NDPS closure record, seventh round
==========================================

This record covers the layouts made after the search-start mend (design
review record, DR-20), which changed the slice's and the top's RTL at
commit ce1c597. The search partition's RTL did not change, but its
floorplan did: M5 is closed to its nets over the keep-out (commit
29b235d). Each run was made from make in a build folder of its own, a
clone of the repository at the commit named, with the thread count
given. A figure is the flow's own stage report unless it is named as
sign-off's.

1 Slice (close-6)
=================

Run close-6 built the slice from an empty folder with the files of
commit 7166054, five threads. Through the global route:

.. code-block:: text

   global route   setup WNS -5.7 ps (TNS -21.2 ps), hold WNS +13.8 ps, no overflow
   detailed route 1 violation, M3 spacing at SRAM bank 3's north edge (net1536)

The ECO stage then ran its rounds. The slice routes its first round in
full (eco_full_reroute), as before.

.. code-block:: text

   round  nets freed                    router violations after   time
   1      21,942 (every signal net)     61                        1 h 27 min
   2      64                            253                       1 h 25 min
   3      3,979 (3,835 around the 253)  1                         1 h 23 min
   4      3                             2 M3 shorts with the strip  36 min

The one violation after the third round was again an M3 spacing at the
north edge of SRAM bank 3, (47.736, 168.768) to (47.754, 168.781), where
net1469 runs up the channel west of the bank on M3, crosses over the
bank's edge on the first M2 track above it (y = 168.795) and drops to M3
at x = 47.745; the via's M3 end lies 13 nm from the SRAM's M3 shapes.
The fourth round blocks M3 in a strip 0.1 um wide along that edge for
its route. Its first try (files of commit 7166054) also freed the 37
nets on the cells within 2 um of the violation, and still held seven
violations (M3 and M4 shorts, spacings and end-of-line keep-outs) after
its eighth pass, when the machine stopped; its log is kept as
5_6_eco.close6-stopped.log. From commit 6c2c4f1 the round that blocks a
macro edge frees only the nets that the violations name. The rounds
before it do the same as before, so their databases were kept: their
stage keys were written again from the new files without running them.
The fourth round then freed three nets and ended with two M3 shorts with
the strip, which goes after the route. The final stage read setup +5.9
ps and hold +11.7 ps.

Sign-off, whole run with ``--record`` on close-6 (files of commit
6c2c4f1, four threads, 1,000 s or so): SIGNOFF PASS, 28 passed, setup
+7.1 ps and hold +11.7 ps, routing, DRC and LVS among them. The slice's
own final check (``make build/checks/final_ndps_slice.rpt``, files of
commit fca952b) passes.

2 Search partition (search-7)
=============================

Run search-7 built the search partition from an empty folder with the
files of commit 7166054 (the floorplan's M5 obstruction of commit
29b235d), eight threads:

.. code-block:: text

   placement      55.4 % utilization
   global route   setup WNS -9.1 ps, hold WNS +2.3 ps, no overflow
   detailed route 33 violations, 1 h 20 min; none at the keep-out's west edge

The first ECO round stopped in its global route:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 548 GRT-0232

With eco_full_reroute set, the round freed the wires of all 63,658
signal nets ahead of ``global_route -end_incremental``, which then had
the whole partition to route at once. From commit 6c2c4f1 the partition
routes its ECO incrementally: the round frees the nets that its repairs
changed and that the router's violations name, and the stage's handling
of a pin without access (DRT-1231) stays as it was. Only the ECO stage
reads the setting, so the stages through the detailed route were kept
and their keys written again from the new files without running them.

.. code-block:: text

   round  nets freed             router violations after   time
   1      169                    1 (M5 spacing)             33 min
   2      6                      1 (the same)               23 min
   3      95 (93 around it)      0                          28 min
   4      0                      0                          26 min

The M5 spacing after the first two rounds lay at the partition's north
edge, (47.976, 179.845) to (48.000, 180.000), between cfg_fraction[1]'s
V4 landing and the core_clk pin, which reaches 0.24 um into the die
where its neighbours reach 0.084 um. The third round freed the nets
around it and routed it clean. The fourth round freed no net; its
router still checked the whole partition and read 63 M1 and M2 spacings
on its first pass, which it cleared in its stubborn-tile passes. The
final stage read setup +8.8 ps and hold +5.2 ps.

Sign-off, whole run with ``--record`` on search-7 (files of commit
6c2c4f1, four threads): every check passed but routing, which failed on
its pending row alone: nothing failed under the row that named the
keep-out violations of search-5, and a row under which nothing fails
must go. With the row removed, the whole run with ``--record`` (files of
commit 23b2435, 1,500 s or so) ended SIGNOFF PASS, 28 passed: setup +8.9
ps, hold +5.2 ps, routing with 0 violations, DRC, LVS, IR drop 0.17 %,
mutants 29 of 30 and 20 of 20.

The partition's own final check on search-7 (files of commit fca952b)
fails on utilization alone, 55.49 % against 54 % (7,868 um2 of cells,
diodes and taps in 14,179 um2). Every keep-out item passes, routed
shapes among them, and so do the SLVT share (0.24 %) and clock slew.

3 Steps that left the flow
==========================

The search partition's layout no longer needs the ECO steps aimed at its
keep-out's west edge. They left the flow at commit fca952b for
flow/retired, which names the commit and run at which each ran: the cell
band (commits d40cc5e and 5c0d2f0, search-4), the pins freed ahead of
the route (ed9b855, search-3) and the V4 obstruction (e56bcef, search-6).
No level had set them since commit 29b235d, so the ECO rounds of
close-6 and search-7 took none of them, and their keys were written
again from the new files.

4 Top (top-13)
==============

Run top-13 lays the top out on the new RTL with close-6's and search-7's
views, from a clone at commit fca952b, eight threads. The top's
synthesis is that of the early constraint check on the new RTL (files
of commit 750918f, whose top RTL and synthesis scripts are those of
fca952b).

.. code-block:: text

   placement      setup WNS +8.3 ps on ideal clocks, 22.8 % utilization
   clock tree     setup WNS +5.0 ps, hold WNS +12.4 ps, 1,673 hold buffers
   global route   no overflow (3 passes); setup WNS -94.7 ps (TNS -1,013.5 ps),
                  hold WNS -19.3 ps on the global route's estimates

Floorplan to global route took seven minutes. The allocator loop read
+5.0 ps after the tree and +88.3 ps on the global route's estimates,
against the 150 ps that the ECO assumes. The previous RTL's top-10 went
into its detailed route from -71.2 ps and -180.5 ps on the same
estimates and closed in its ECO rounds; top-13's detailed route was
started from this global route, and the ECO rounds, the allocator
loop's threshold swap and the final stage follow it in make's order.

The detailed route took 2 h 3 min and left 12 violations, 9 of them M3
spacings at y = 184.032 um, the partitions' north edge, where the top's
second ECO round blocks the macro edge (eco_macro_edge_round 2); the
previous RTL's top-10 route left 57. The first ECO round, on the route's
extraction, found no setup miss, sized 3 drivers and buffered 71 nets
for slew, put in 273 hold buffers at 235 endpoints, joined 2 clock nets
for port-register skew, and read setup +5.0 ps and hold +15.0 ps on the
extraction and estimates after legalizing. It routed the 847 nets that
it freed in 28 minutes to 2 violations, both M3 spacings of one net
(u_report.result_peak[37]) at the search partition's north edge. The
second round read setup +9.1 ps and hold +15.0 ps after its repairs (15
hold buffers, 100 cells resized), kept M3 out of a strip along that edge
and freed 248 nets. Its route (37 min) ended with 40 violations: 30 M3
shorts with the strip, which went with it, and 10 M4 and M5 spacings of
five nets at u_search's M5 north pins, which the router had reached on M4
with M3 kept out. The third round then stopped at once (FLW-0130): it
read the shorts as violations against an obstruction, and the strip had
been removed. From commit 81f30df a short with the last round's removed
strip is logged and its net rerouted, and no strip is laid on a layer
that holds the macro's pins along that edge (the stage's keys of both
partitions and of the top's first two rounds were written again, since
no round that had run took either branch). The third round (setup +13.1
ps, hold +15.0 ps, 4 hold buffers) kept M4 out of the edge and routed 18
nets to one M3 spacing at the same edge; the fourth (setup +12.5 ps,
hold +15.0 ps; 2 partition input drivers sized up) kept M3 out again and
ended with 13 M3 shorts with its strip and four M4 and M5 spacings of two
nets (net182 and u_report.result_peak[24]) at their M5 pins. The
allocator loop's threshold swap then took 335 cells to SLVT: the loop
went from +82.9 ps to +155.6 ps (target 155 ps), hold from +15.0 to
+9.2 ps. The final stage on the swap read setup +15.5 ps and hold +9.2 ps, and
sign-off's routing check on it (--only routing, files of commit 81f30df)
failed on exactly those four spacings.

The edge route stage that follows the swap from commit f4cd05e
(flow/eco_edge.tcl, 5_8_edge) read the fourth round's report, kept M3
and M4 out of a 0.1 um strip along u_search's north edge, whose pins
there are on M5, and rerouted the two nets in 40 minutes: the router
ended with seven M3 shorts with the strips only (wire ends 49 nm and more
from the edge), which went with them. No cell changed. The final stage
on it reads:

.. code-block:: text

   [INFO FLW-0051] final setup WNS 15.6 TNS 0.0, hold WNS 9.2 TNS 0.0 ps
   allocator loop after the swap  +155.6 ps (target 155 ps; 335 cells to SLVT)

Sign-off ran whole with --record on top-13's final (files of commit
f4cd05e, five jobs, beside the ECO revision's layout): every check passed
but levels, which found no run of the partitions' own in the clone's
build folder. Their whole runs (close-6, search-7) were copied into it
from the clones that made them, the levels check then passed alone (--only
levels), and the whole run was made again (seven jobs):

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, power, ir,
         drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
         constrained, exceptions, levels, goals
   slack    setup/func/SS +15.6 ps  u_report.lookup_id[0] -> u_report.report_data[14];
            hold/func/FF +9.2 ps  u_alloc.g_engine[3].last -> u_alloc.engine_addr[16]/SI
   routing  0 violations, 0 opens, 0 shorts; drc passes (258 rules, 2,763 s)
   port skew 24.2 ps (bar 52.1 ps); IR drop 0.31 % (VDD), 0.27 % (VSS)
   coverage lines 99.6 %, branches 99.1 %; mutants 30 of 30, control 19 of 20
   figures: setup_slack_ns=0.015608 hold_slack_ns=0.00923 power_mw=151.68 cell_area_um2=3463.5
   SIGNOFF PASS ndps_top: 29 passed

The project's own checks on top-13 (make checks-final, two jobs, 535 s)
pass but for two reports. Flat timing misses hold at FF in the functional
mode by 0.4 ps, on the input fft1_q[9] into u_slice1's input register
(u_input.beat_q[9]), where the top view and the slice's view each pass;
the slow corner and the shift mode pass flat. The search partition's
utilization stays at 55.49 % against 54 %. make scan-shift-chip shifted
all 16 chains of the whole chip (2,153 cycles) and make reset-xcheck
passed at every level and refused its case.

