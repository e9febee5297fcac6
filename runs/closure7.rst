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
hold buffers), blocked M3 along that edge and freed 248 nets; its route
was running when this record was written. The rounds after it, the allocator loop's threshold swap, the final stage, the
top's views, the ECO revision and every sign-off run of the top and the
ECO revision have not run on the current RTL.
