=========================================
Gardena-NDPS closure record, eighth round
=========================================

This record covers the partitions laid out again from an empty build
folder with the ECO stage's three later changes, on the RTL of the
search-start mend (design review record, DR-20). Each run was made from
make in a build folder of its own, a clone of the repository at the
commit named, with the thread count given. A figure is the flow's own
stage report unless it is named as sign-off's.

The ECO stage's changes (flow/eco.tcl):

- commit ed56ea5: a round that changed no cell, net or connection, after
  a route that left no violation, closes the global router's incremental
  mode and leaves the detailed route out (search-7's fourth round had
  spent 26 minutes routing nothing);
- commit 453267a: the pins that stop the router (DRT-1231) are read from
  the router's own output, held in a string while it runs, and not from
  the stage's log file; the wires on the cells within 1.5 um of each such
  pin are freed and the route runs again, up to three times, before every
  signal wire is freed;
- commit c2b3e2c: a level whose first round is routed again in full
  (eco_full_reroute, the slice) frees its signal wires after the global
  route, which then routes only the nets that the round changed, and not
  before it (section 2).

1 First rebuild (close-7, search-8)
===================================

Runs close-7 and search-8 built both partitions from an empty folder,
seven threads each. Through the detailed route they ran with the files
of commit ed56ea5, whose ECO rounds read the DRT-1231 pins from the
stage's log file. The log did not yet hold the router's line when the
route had stopped, so no pin was found and both partitions fell back to
freeing every signal wire: the search partition's first round freed all
63,340 nets, the slice's second round all 21,887. The rounds were stopped
and run again with the files of commit 453267a, which read the router's
own output; the stages before the ECO stage kept their keys.

.. code-block:: text

   close-7 (slice)
   clock tree     setup WNS -1.4 ps, hold WNS +14.5 ps
   global route   setup WNS -5.7 ps (TNS -21.2 ps), hold WNS +13.8 ps, no overflow
   detailed route 1 violation, 47 min
   round 1        every signal net (21,942) rerouted; 27 slew buffers, 13 port
                  buffers, 49 hold buffers; legalized setup +7.5 ps, hold +11.5 ps;
                  63 min
   round 2        64 nets freed, 61 violations read; legalized setup +9.5 ps,
                  hold +10.5 ps; about 219 violations after the route, 37 min

   search-8 (search partition)
   placement      53.5 % utilization
   clock tree     setup WNS +9.8 ps, hold WNS -0.2 ps
   global route   setup WNS +1.4 ps, hold WNS +1.9 ps, no overflow
   detailed route 124 violations, 59 min
   round 1        53 port buffers; legalized setup +5.9 ps, hold +5.0 ps; 229 nets
                  freed; the router stopped with DRT-1231 twice, and the nets
                  around the pins it named were freed (240, then 145); the third
                  try ended with 952 violations (542 metal spacings, 297 of them
                  between clock nets and VDD or VSS on M2); 1 h 35 min
   round 2        304 nets freed, 952 violations read; legalized setup +8.4 ps,
                  hold +5.0 ps; about 83 violations after the route
   round 3        down to 18 violations in its route when the figures were read

close-7 had reached its GDS stage and search-8 its third round when the
runs ended; their figures after that were not read and their build
folder is gone. Up to the first round, close-7's figures equal close-6's
(closure record, seventh round, section 1). search-8 differs from
search-7 from placement on, since search-7 ran with eight threads.

2 Slice (close-8)
=================

Run close-8 built the slice from an empty folder with the files of
commit 453267a, seven threads, beside the search partition's run
(section 3). Floorplan to global route took four minutes, the detailed
route 40 minutes:

.. code-block:: text

   clock tree     setup WNS -1.4 ps, hold WNS +14.5 ps
   global route   setup WNS -5.7 ps (TNS -21.2 ps), hold WNS +13.8 ps, no overflow
   detailed route 2 violations, 40 min

The first ECO round (27 slew buffers, 13 port buffers, 51 hold buffers;
legalized setup +7.6 ps, hold +11.4 ps) freed every signal wire, 21,944
nets, ahead of ``global_route -end_incremental``, as close-6's first
round had, and the global router stopped:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 554 GRT-0232

close-6 and close-7 had passed the same step with 21,942 nets; this
round's repairs differed from theirs by a few cells. From commit c2b3e2c
the level's full reroute frees the wires after the global route, which
then routes only the 202 nets that the round changed; the detailed
router starts from the guides of the level's own global route, which
the routed database keeps (21,849 of its 21,853 signal nets have them).
Only the ECO stage's key changed, so the stages before it were kept.

.. code-block:: text

   round  nets freed                                    router violations after                 time
   1      202 before the global route, the other        4                                       48 min
          21,726 after it
   2      18                                            1                                       22 min
   3      38 (37 around the 1)                          1 (M3 spacing, SRAM bank 3's north      21 min
                                                        edge)
   4      3, with an M3 strip along that edge           one M3 short with the strip; one M4     26 min
                                                        spacing with its end-of-line entry
   5      94 (92 around the 3), no strip                1 (M3 spacing, bank 3's north edge)     39 min
   6      1, with the M3 strip again                    2 M3 shorts with the strip, removed     49 min
                                                        with it

The fourth round's M4 spacing lay 21 nm outside bank 3's west edge,
(45.251, 167.616) to (45.272, 167.640), on net1440, a net that the round's
hold buffer had changed. M4 holds the bank's pins along that edge, so
the stage lays no strip there and routes such a net again alone, and the
flow had no round after the fourth. From commit 35d22fc a partition runs
a fifth round, flow/eco_round5.tcl, which is the ECO stage as its third
round runs it: the nets on the cells within 2 um of each violation that
the fourth round left are freed, and no edge is blocked. It mended the
M4 spacing and brought back the M3 spacing at the bank's north edge,
(46.620, 168.768) to (46.638, 168.781) on net1469, which the fourth
round's strip had kept away. From commit c69088d a sixth round blocks a
macro's edge again, as the fourth does; it freed net1469 alone and left
only two shorts with its strip, which goes after the route. The final
stage reads 5_8_eco:

.. code-block:: text

   [INFO FLW-0051] final setup WNS 10.1 TNS 0.0, hold WNS 10.7 TNS 0.0 ps

The final stage, the GDS and the views (one OpenROAD run a corner) were
written 5 h 19 min after the run started; the GRT-0232 stop cost about
50 minutes of that.

Sign-off, whole run with ``--record`` on close-8 (files of commit
c69088d, four threads, 814 s):

.. code-block:: text

   SIGNOFF PASS ndps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack     setup +10.1 ps (SS), hold +10.7 ps (FF), functional and shift modes
   routing   0 router violations; drc 0 violations; lvs passes
   clocks    port skew 38.0 ps, clock slew 28.9 ps; IR drop 0.29 %
   coverage  lines 98.6 %, branches 95.9 % (not slice_input, lines 176 to 179)
   mutants   29 of 30, control 18 of 20 (survivors 10, 91 and 105)
   figures   cell_area_um2=2796.2 power_mw=27.54 wire_length_um=154808

The slice's own final check (``make build/checks/final_ndps_slice.rpt``)
passes: utilization 51.77 % against 52 %, SLVT share 0.31 %, clock slew
67.3 ps at bank 3's clock pin against the SRAM's 227 ps. ``make
scan-shift-ndps_slice`` shifted its three chains (765 cycles).

3 Search partition (search-9)
=============================

Run search-9 built the search partition beside close-8, from an empty
folder with the files of commit 453267a, seven threads. Up to its
first round's route it repeats search-8 figure for figure:

.. code-block:: text

   placement      53.5 % utilization
   clock tree     setup WNS +9.8 ps, hold WNS -0.2 ps
   global route   setup WNS +1.4 ps, hold WNS +1.9 ps, no overflow
   detailed route 124 violations, 50 min

.. code-block:: text

   round  nets freed                           router violations after        time
   1      229; 240 and 145 more around the     952                            1 h 29 min
          pins of two DRT-1231 stops
   2      304                                  22                             50 min
   3      205 (186 around the 22)              18                             52 min
   4      14, with strips along the keep-out   47 (18 of them against           60 min
          (M2, M3, M4)                         obstructions)
   5      running when this was written

The first round's 952 violations are 542 metal spacings, 166 end-of-line
keep-outs, 150 shorts and 94 others; 378 of them name VDD or VSS, 314
of those against clock nets (274 on M2), which the round had not freed. search-7's
first round, with the same flow before commits ed56ea5 and 453267a but
eight threads and no DRT-1231 stop, had left one. Why the route after
the two stops leaves so many was not traced. The second round's route
was stopped once after 33 minutes, when the make that ran it was ended
to take the fifth round's rules, and ran again from its start. The 18
violations after the third round lie at the keep-out's west edge,
between x = 46.2 and 47.6 um and y = 73.2 and 74.5 um: M2 and M3 wire
ends at the keep-out's obstruction and M3 spacings to the rails.

4 Time from an empty build
==========================

The rebuild gives the stage times that ``make signoff`` from a clean
checkout needs. At seven threads each, side by side on 15 cores, the two
partitions took under an hour each to their detailed route (slice 45
minutes, search partition 61), and their ECO rounds took the rest: the
slice's six rounds about 3 h 25 min, the search partition's first three
3 h 11 min. The top then needs both partitions' views; top-13's stages
took about 6 h 30 min at eight threads (closure record, seventh round,
section 4), and the ECO revision and the sign-off runs come after it.
A whole ``make signoff`` therefore runs for well over twelve hours, and
it has not been run as one command.

5 What is open
==============

- The search partition's rebuild (search-9) had not reached its final
  stage (fifth round running, after 47 violations from the fourth);
  search-7 stays its last finished layout.
- The top has not been laid out on the partitions' derated views, so
  flat timing at FF, the ECO revision's cell count and ``make signoff``
  as one command stay open, with their rows in the pending list.
- The search partition's first round after the two DRT-1231 stops leaves
  about 950 violations (section 3); the cause was not traced.
