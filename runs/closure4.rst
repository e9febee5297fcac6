=========================================
Gardena-NDPS closure record, fourth round
=========================================

This record continues the closure record into its fourth round. Run
close-5 took the slice's close-4 database through a fourth ECO round.
Runs top-8 and top-9 took top-7's detailed route through the first and
the second ECO round. Each run was made in a build folder of its own
from a copy of the repository at the commit named, with the thread count
given. A figure is the flow's own stage report unless it is named as
sign-off's.

1 Slice: fourth ECO round (close-5)
===================================

Close-4 kept one router violation through all three ECO rounds: an M3
spacing between net _17552_ and SRAM bank 3 (g_bank[3].u_bank.u_ram),
13 nm between the SRAM's top edge at y = 168.768 um and the end of an M3
wire at y = 168.781 um. The net runs from u_readport.search_address[3]
(y 170.6 um) to two cells at x 42.1 um, west of the SRAM and below its top
edge, so the router takes it along the first horizontal track above the
SRAM and drops to it through a via whose M3 end lies inside the SRAM's
spacing. The third round had freed the 38 nets around it; the violation
came back within 72 nm.

Two fourth rounds were run from close-4's third round (5_5_eco), four
threads, commit c11b264's flow with the first variant's obstruction:

.. list-table::
   :header-rows: 1

   * - Fourth round
     - Obstruction on M3
     - Passes (violations)
     - Left
   * - first try
     - the violation grown by 0.1 um
     - 214, 77, 60, 11, 11, 1, 1, 1, 1, 1
     - the same spacing, 0.47 um west (x 47.088 um), same net, same edge
   * - close-5
     - a strip 0.1 um wide along the SRAM's whole north edge
     - 214, 77, 69, 6, 6, 2, 2, 1, 1, 1
     - one short between the strip and an M3 wire end of net1429, 85 nm above the SRAM

The strip lies between the SRAM and the first cell row, where no cell pin
is. It is a guide for the round's route and draws no shape, so the stage
removes it after the route (FLW 99) and the short with it; on close-5 the
removal was run once by hand on the round's database before that step
was in the stage, which is the same database that the stage now writes.
Sign-off's routing check (``signoff run --only routing``) on close-5's
final database: 6 of 6 items pass. The round took 54 min; the final
stage read setup +5.1 ps and hold +12.9 ps.

2 ECO stage: bracketed names in the violation report
====================================================

The stage read the sources of each router violation as a Tcl list, which
drops the backslashes of escaped names: ``net:u_report.result_id\[0\]``
came out as ``u_report.result_id[0]``, which the database does not hold
under that name, so the nets with bracketed names that the router named
were never freed, in any round at any level. The sources are now read
word by word (commit c11b264). Top-7's 497 router violations named many
such nets (lookup_id[4], u_report.result_id[0], the gated clock nets of
u_jobs.g_row[*]); top-8's first round freed them.

3 Top: first ECO round (top-8)
==============================

Top-8 started from top-7's detailed route (5_2_route, ten passes, 497
violations) and its SPEF, with the slice's close-4 views and the search
partition's close-1 views, ten threads, commit c11b264's ECO stage
(the first round has no strip).

.. code-block:: text

   repair_design    244 slew violations, 64 resized, 180 buffers in 243 nets
   port buffers     21
   repair_timing    118 setup endpoints, 248 resized (64 up, 184 VT)
   hold             75 endpoints, 80 hold buffers
   rerouted         1,282 nets, 497 router violations read
   route passes     15,389  1,603  984  238  105  74  74  23  12  9  9
   route time       1 h 39 min 51 s (10 threads), 18.3 GB peak

All nine violations left were M3 spacings of 13 nm between a wire end and
a partition's north edge (seven at u_search, two at u_slice1), the kind
that the slice's fourth round cleared. The top's ECO stage therefore
places the strip from its second round on (eco_macro_edge_round 2 in the
top's settings); the top's cell rows start 0.65 um above the partitions,
and the partitions' north pins are on M5.

The final stage on the first round's database read setup -551.7 ps
(top-7 on its route: -353.6 ps) and hold +3.1 ps, 717 pins over the slew
limit, and the allocator loop at -119.2 ps (top-7: -87.9 ps). The repair
had not held: the worst slews sat on nets driven by the round's own
buffers, which the legalizer had moved off the search partition into the
channel beside it. wire5312 at (162, 187) um drives net5311 with 91.5 fF
of wire to the clock gates' SE pins at x 186 to 258 um; load_slew5200 at
(147, 136) um drives 119 fF to seven gates at y 186 um; wire5144 at
(147, 158) um drives u_xbar.g_engine[4].west_data[22] at (245, 159) um
across the search partition through 70.8 fF. The repair sized and
placed each buffer for the place that it chose, over the partition; the
new nets have no extracted wires in the round, so the repair's figures
for them were estimates of wires that detailed placement then lengthened.
The second round reads these wires from the first round's extraction.
