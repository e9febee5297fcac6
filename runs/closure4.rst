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

4 Top: second ECO round (top-9)
===============================

Top-9 started from top-8's first round (5_3_eco) and its extraction,
eight threads, commit c11b264's ECO stage with the top's strip from the
second round on.

.. code-block:: text

   repair_design    243 slew violations, 52 resized, 22 buffers in 242 nets
   repair_timing    338 setup endpoints, 857 resized (431 up, 426 VT)
   hold             8 endpoints, 9 hold buffers
   rerouted         827 nets, 9 router violations read
   strips           9 on M3 (seven along u_search's north edge, two along
                    u_slice1's, one for each violation), removed after the route
   route passes     13,030  2,443  2,055  709  529  499  440  376  349  329  270
   route time       1 h 14 min 51 s (8 threads), 17.1 GB peak

Of the 270 violations that the router reported before the strips were
removed, 251 were shorts between M3 wires and the strips themselves:
wires of nets that the round did not free and that had crossed the strip
area legally before. With M3 kept away, the router took the wire ends
to M4 on the first track above the edge, and 18 M4 spacings to the
partitions' north edges (u_search and u_slice1, 48 nm) and one short
between two nets were left. The partitions' abstracts carry their M1 to
M4 obstruction up to the outline as one wide shape, so the router's own
check holds the nearest wire to the wide-metal spacing, which its search
did not. Whether the 251 wires are clean once the strips are gone was
not checked, since this database was not taken to sign-off.

The final stage on the second round's database read setup -396.7 ps
(TNS -4,286.1 ps against top-8's -68,748.2 ps), hold +14.9 ps, 579 pins
over the slew limit (the clock gates' SE pins at 1.28 ns, still behind
wire5312) and the allocator loop at -43.9 ps. Top-8, with its 9 router
violations, is the database that was signed off; top-9 is set aside.

5 ECO revision on the routed top (top-8)
========================================

The layout stage of the ECO revision (flow/eco_revision.tcl) was run on
top-8's final database, with the patched top synthesized as before and
the cone copy written against top-8's netlist (ECO CONES PASS, 146 cells
added, as on top-4). Six threads.

The first two runs read top-8's SPEF as the make recipe then did. Both
stopped the session with signal 11 in the timer's required-time search
(sta::dbNetwork::id, from sta::Sdc::isLeafPinClock) at the first slack
read after the edit, in the loop that swaps new cells to SLVT: the first
on six threads with odb's swapMaster, the second on one thread with the
timer's replace_cell. The third run gave no SPEF
and timed on placement estimates, and ran through (commit eed6dd3 makes
this the recipe):

.. code-block:: text

   FLW-0115  130 gates and 16 flops created, 8 registers rewired
   FLW-0116  2 gates swept
   FLW-0120  worst setup slack into the ECO registers -268.2 ps
   FLW-0125  47 new cells to SLVT, worst setup slack into the ECO registers -212.5 ps
   FLW-0126  5 new cells resized, worst setup slack into the ECO registers -184.7 ps
   FLW-0121  225 nets changed, 79 routed wires freed

6 Sign-off runs
===============

Close-5's whole run was made with ``--record`` (runs/signoff.csv) on the
files of commit fa0417e, four jobs, with the slice's pending row removed
first:

.. code-block:: text

   signoff run signoff/ndps_slice.toml -j 4 --record --out build/signoff/ndps_slice

   PASS  lvs          7 of 7 items passed, 110 s
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  clocks       10 of 10 items passed, 592 s
   PASS  routing      6 of 6 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  rtl          6 of 6 items passed, 1317 s
   PASS  gatesim      20 of 20 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1548 s
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1622 s
   SIGNOFF PASS ndps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +5.1 ps (func, SS), hold +12.8 ps (func, FF), port
skew 45.2 ps, clock slew 29.3 ps, 0 router violations, 0 DRC violations
in the windows run, IR drop 2.16 mV, 19,261 logic cells.

Top-8's whole run was made without ``--record`` from a clone of commit
6de67b4 whose build folder held close-5, the search partition's close-1
(first ECO round) and top-8, five jobs, with top-8's GDS written with
close-5's slice GDS. Its pending rows were still top-7's, so the LVS and
DRC rows failed as stale ("nothing fails under the pending row"):
both passed every other item. The rows were then rewritten for top-8.

.. code-block:: text

   signoff run signoff/ndps_top.toml -j 5 --out <scratch>/signoff/ndps_top

   PASS  equiv        6 of 6 items passed
   OPEN  electrical   1 of 13 items passed: slew/func/SS 710 pins over, worst
                      u_jobs.g_row[0].u_gate.u_icg/SE 1.416 ns; capacitance 7 pins
                      over, worst load_slew5200/Y 125.4 fF (at most 92.16)
   OPEN  slack        24 of 30 items passed: setup/func/SS -0.55168 ns,
                      u_xbar.g_engine[1].half_east to u_xbar.est_data[45], 362 of
                      7713 endpoints; output_setup/func/SS -0.45842 ns at scan_out[1];
                      setup/func/TT -0.32124 ns
   PASS  crossings    5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  routing      5 of 6 items passed: rules/Metal_Spacing/M3 9, _15953_ and
                      inst:u_search at 150.705 184.038 um and 8 more
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   FAIL  lvs          7 of 8 items passed: pending/* (stale row)
   PASS  mutants      2 of 2 items passed, 4048 s
   FAIL  drc          3 of 4 items passed, 6139 s: pending/* (stale row)
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
   OPEN  levels       0 of 2 items passed: no run of its own has judged the
                      slice's and the search partition's GDS (the clone's build
                      folder held no partition sign-off output)
   PASS  goals        2 of 2 items passed
   FAIL  record       12 of 18 items passed: figures differ from the record of
                      top-3 (setup -0.55168 against -0.626 ns, hold +0.003102
                      against -0.070375 ns, power 10.84 against 154.75 mW, and more)
   SIGNOFF FAIL ndps_top (not signed off): 22 passed; failed: drc, lvs, record;
                open: routing, slack, electrical, levels

DRC and LVS failed only on their stale rows, so both rows were removed.
The record check compares a run without ``--record`` with the last
recorded figures, which are top-3's; top-8 was not recorded, since its
run does not pass.

7 Own checks
============

``make checks-final`` at three jobs on close-5, the search partition's
close-1 (first ECO round) and top-8 (738 s): the slice's and the top's
final checks pass, IR drop passes at every level and summed, and the
search partition fails utilization (55.40 % against 54 %) and its
keep-out wires (2 routed M1 to M4 shapes). Flat timing fails:

.. code-block:: text

   timing_flat_slow_func    FAIL  setup WNS -552.0 ps, TNS -68,814.1 ps;
                                  boundary u_slice0 input -47.3 ps, output -89.0 ps,
                                  u_slice2 input -105.6 ps, u_slice3 input -165.8 ps,
                                  inside u_slice0 -1.4 ps
   timing_flat_slow_shift   PASS  (28 passed)
   timing_flat_fast_func    FAIL  hold WNS -29.5 ps, TNS -1,666.2 ps
   timing_flat_fast_shift   FAIL  hold WNS -4.5 ps, TNS -5.6 ps (top-7: -11.8 ps)

The slice's final check on close-5 alone: utilization 51.81 % against
52 %, SLVT share 0.20 %, clock slew 64.5 ps at an SRAM clock pin against
227.0 ps: PASS.

``make scan-shift`` on the final netlists of close-5, the search
partition's close-1 and top-8: SCAN SHIFT PASS for the slice (3 chains,
763 cycles), the search partition (2 chains, 2,153 cycles) and the whole
chip (16 chains, 2,153 cycles); the bad chains of its cases were refused.
``make checks-cases`` on the same databases: 9 of 9 cases fail on the
item named (PASS  case ... for each), exit 0.

8 Not run, and open
===================

- The search partition was not laid out again. A placement margin beside
  the keep-out, which would give the vias of the nets that cross it on M5
  room, needs a new layout from the floorplan; the strip of the ECO stage
  acts on violations against macros only, not against the keep-out's
  obstruction. Its 4 router violations and its utilization (55.40 %
  against 54 %) stay open.
- Top: the causes read from top-8 were not fixed. The ECO stage's repair
  places buffers where the search partition stands and the legalizer
  then moves them into the channels; a repair after legalization on the
  moved buffers' wires, or buffer places that avoid the partitions, was
  not written. The top's floorplan has no routing halo around the
  partitions, whose abstracts carry one wide M1 to M4 obstruction up to
  their outline. The allocator loop misses the 150 ps margin (-119.2 ps
  on top-8).
- top-8 was not recorded with ``--record``, and no whole run of the ECO
  revision was made.
- ``make reset-xcheck`` (synthesized netlists, unchanged) was not run
  again.
- The release run (``make signoff`` from a clean checkout) was not made.
