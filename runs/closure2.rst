========================================
Gardena-NDPS closure record, second round
========================================

This record continues the closure record into its second round. Runs
top-5, top-5n and top-5m took the top from synthesis to the global route
three times, and run close-2 took the slice from its close-1 placement to
sign-off again. The search partition's close-1 database went through the
ECO stage, the final stage and a whole sign-off run. Each run was made in
a build folder of its own from a copy of the repository at the commit
named, at four threads unless a section says otherwise, while the machine
ran two or three such runs at once. A figure is the flow's own stage
report unless it is named as sign-off's.

1 Top clock tree on routed wires
================================

Run top-4 read +3.3 ps of setup after the tree on placement estimates and
-574.4 ps on the global route's estimates, with hold at -349.3 ps. The
routed clock nets explain most of it. Their guide lengths were read from
5_1_grt.odb against the half perimeter of their pins:

.. list-table::
   :header-rows: 1

   * - Net
     - top-4 guides (um)
     - top-4 half perimeter (um)
     - top-5n guides (um)
   * - core_clk (port to the two tree roots)
     - 458.9
     - 127.7
     - 352.2
   * - clknet_0_core_clk_regs
     - 249.8
     - 69.6
     - 181.8
   * - core_clk_regs
     - 292.4
     - 90.3
     - not a net of top-5n
   * - all clock nets over 1 um
     - 9,935
     - 6,568
     - 9,258

The router had detoured the tree's trunk nets to three or four times
their length: the register tree's root net left its buffer at (146, 143)
um, ran north into the strip, 86 um south over the search partition on M7
and back north to (194, 185) um. The flow had taken the tree's
non-default rules off before the global route, since the router's fallback
had restarted the route for each group of them in the first pass (640
overflows then). The rules now stay on at the top.

Two more causes were found on top-5n's database:

- The tree builder placed the register tree's root buffer
  (clkbuf_regs_0_core_clk) at the centroid of its sinks, 64 um south of
  the core_clk port in the channel west of the search partition. On the
  global route's estimates the port net then took 127.7 ps at FF to reach
  it, against 19.4 ps to the gated tree's root beside the port, and the
  net from it went back north. The gated registers of the job table were
  clocked at 131.8 ps and the free registers beside them at 343.6 ps, so
  hold missed by 122.8 ps (u_jobs.coarse_table[88] to
  u_jobs.job_coarse[8]). The cts stage now places every buffer that a
  clock port drives beside the port before it balances the gated branches
  (commit 4473de2).
- A few registers were left on leaf buffers far from them. On the slice's
  close-1 tree u_readport.field[9] hung on a leaf 96 um away (144 ps of
  clock slew at TT in sign-off). The cts stage now moves every register
  more than 25 um from its leaf buffer to the nearest leaf buffer of the
  same tree (commit 70ffac1): 21 registers in the slice (4 to 14 um from
  their new leaf) and 15 to 17 at the top.

The runs below share one placement (top-5, routability-driven global
placement, which changed little against top-4's: the north strip and the
channels' north ends still hold the top's cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-5 (rules off)
     - top-5n (rules on)
     - top-5m (rules on, roots at the port)
   * - Setup / hold after the tree
     - +3.3 / +12.9 ps
     - -2.3 / +13.4 ps
     - -2.3 / +13.4 ps
     - -0.3 / +11.6 ps
   * - Hold buffers after the tree
     - 1,486
     - 1,036
     - 1,036
     - 1,513
   * - Global route
     - no overflow, 24 passes
     - no overflow, 27 passes, 11 min
     - no overflow, 23 passes, 10 min
     - no overflow, 25 passes, 11 min
   * - Setup on the global route's estimates
     - -574.4 ps
     - -476.2 ps (first repair pass)
     - -147.2 ps (TNS -6,244.2)
     - -427.2 ps (TNS -26,671.1)
   * - Hold on the global route's estimates
     - -349.3 ps
     - not reported
     - -122.8 ps (TNS -26,721.7)
     - -15.2 ps (TNS -36.0)
   * - Allocator loop on the global route's estimates
     - not reported
     - not reported
     - not reported
     - -43.3 ps

The stage logs of the three runs (build folder of each run, logs/):

.. code-block:: text

   top-5   grt  first setup repair pass on the route's estimates: WNS -476.2 ps, stopped
   top-5n  grt  Global routing runtime = 00:09:57
   top-5n  grt  setup WNS -147.2 TNS -6244.2, hold WNS -122.8 TNS -26721.7 ps
   top-5m  cts  delaybuf_10_core_clk moved beside port core_clk, 25 um
   top-5m  cts  clkbuf_regs_0_core_clk moved beside port core_clk, 64 um
   top-5m  cts  setup WNS -0.3 TNS -0.3, hold WNS 11.6 TNS 0.0 ps
   top-5m  grt  Total 4271439 539388 12.63%  0 / 0 / 0
   top-5m  grt  setup WNS -427.2 TNS -26671.1, hold WNS -15.2 TNS -36.0 ps

Top-5m's worst setup paths are the crossbar's bank selects
(u_xbar.g_engine[4].bank[2] to the east and west data registers, 8 cells
and 440 um of wire, a BUFx3 driving 74 fF). Top-5n had the same paths at
-96 ps, so their slack follows the router's detours on data nets from run
to run. The flow leaves their repair to the ECO stage on extracted
parasitics: repair on the global route's estimates re-routed the die for
each change outside the router's incremental mode too (top-5 was stopped
after 25 minutes in its first setup pass), and the estimates written as
SPEF and read back gave another slack than the estimates themselves
(+15.5 ps against -2.5 ps on the slice's close-2 route).

Top-5n's detailed route was started at eight threads and stopped at 20 %
of its first pass (24,341 violations) after 56 minutes, when the machine
ran out of memory and ended the search partition's ECO run beside it. No
detailed route of the top was made in this round.

2 Slice, run close-2
====================

Run close-2 started from close-1's placement (flow of commit 70ffac1 for
the tree, 4f3fe89 for the ECO stage) with the far-register step of
section 1. The ECO stage ran in two rounds: the first (routing in full
from the guides, as the slice's setup asks) and a second on the first
round's database and its own extraction, routing incrementally (commit
aae83ab).

.. list-table::
   :header-rows: 1

   * - Figure
     - close-1
     - close-2
   * - Setup / hold after the tree
     - +3.0 / +11.4 ps
     - +3.0 / +11.4 ps
   * - Hold buffers after the tree
     - 517
     - 505
   * - Utilization after the global route
     - 51.6 %
     - 51.6 %
   * - Detailed route
     - no violations
     - no violations
   * - First ECO round
     - setup -2.9 ps in sign-off
     - 26 slew and 3 port buffers, 15 setup and 55 hold endpoints (70 buffers), route in full to 3 violations and then none; flow -3.7 / -5.2 ps
   * - Second ECO round
     - not run
     - 4 setup and 18 hold endpoints (16 buffers), 38 nets routed incrementally, 84 violations to none in five passes; flow +4.4 / -4.4 ps
   * - Sign-off setup / hold
     - -2.9 ps / +2.9 ps
     - +4.4 ps / +9.3 ps
   * - Sign-off slew limits
     - 11 pins over 320 ps at SS
     - pass
   * - Port-register skew at SS (limit 52 ps)
     - 67.6 ps, 21 of 249 over
     - 61.0 ps, 23 of 249 over
   * - Clock pins over 60 ps at TT
     - 24, worst 144 ps
     - 25, worst 106 ps

The whole sign-off run of close-2 (`signoff run signoff/ndps_slice.toml
-j 4 --record`) ends::

   SIGNOFF OPEN ndps_slice (not signed off): 27 passed; open: clocks

Its first round alone, signed off the same way, had read setup -3.7 ps at
2 endpoints and failed electrical only on the pending row that no longer
matched. The clock slew left is on the despread unit's gated trees, which
are too small for the builder's sink clustering: their leaves spread up
to 155 um (u_despread.q1[6] on a leaf 104 um away), and the four SRAM
clock pins at 62 to 89 ps hang on trunk nets of 42 and 74 um. The tree
stage now recognises those leaves and gives every clock sink more than
25 um from its driver a buffer shared with its neighbours (commit
c9a815a, with its estimates refreshed in commit 2a5aae4 after the stage
had stopped with EST-0104 in the flow). Run close-3 took the slice's
close-1 placement through the new tree stage and the global route only:
33 registers moved, 22 buffers added, 510 hold buffers, setup -1.3 ps and
hold +10.9 ps after the tree, -13.8 / -1.0 ps on the global route's
estimates. On those estimates at TT the worst register or SRAM clock pin
has 43 ps of slew and none is over 60 ps, where close-2's global route
read 102 ps and 18 pins. Close-3 was not routed further in this round. The late port
registers (u_input.beat_tone[2] at 301 ps against a mean of 240 ps) are
not addressed yet.

3 Search partition, close-1 with the ECO stage
==============================================

The search partition's close-1 database (5 ps hold margin, routed to no
violations) went through the first ECO round with the route in full
(commit ebe0611 sets it for the search partition) and the slew and setup
margins of commit 4f3fe89. The first attempt was ended by the machine
running out of memory during its route (three detailed routes of the top
and of the ECO revision ran beside it) and was started again.

.. code-block:: text

   eco   52 port buffers, 3 setup and 13 hold endpoints (13 hold buffers)
   eco   63,528 nets routed from the guides: 10,723, 1,820, 1,201, 150,
         108, 29, 11, 11, 4, 4, 4 violations
   final setup WNS 7.9 TNS 0.0, hold WNS 1.6 TNS 0.0 ps

The router left 4 violations after its tenth pass, where route-3 had left
31. A second ECO round (the flow of commit aae83ab) reads them from the
first round's report and routes their nets again.

The whole sign-off run on this database (`signoff run
signoff/ndps_search.toml -j 4`, without `--record`) ends::

   SIGNOFF FAIL ndps_search (not signed off): 25 passed; failed: slack,
   electrical, record; open: routing

Slack (+7.9 ps of setup, +3.1 ps of hold) and the slew limits now pass:
both failed only on their pending rows, which no longer matched and are
removed. The four router violations are M4 spacings and shorts between
signal wires and the keep-out obstruction at its west edge (x 47.5 um,
y 86 to 107 um). The record check compares the run with the figures of
route-3 in runs/signoff.csv, since this run was not recorded. The second
ECO round (commit aae83ab, 2 hold buffers, 8 nets rerouted with the 4
violations read) had not finished its route when this record was written.

4 Not run or not checked in this round
======================================

- No detailed route, ECO stage, final stage or sign-off run of the top.
- The slice and search partition were not laid out again with the tree
  stage of commit c9a815a (far sinks buffered), so the slice's clock check
  stays open.
- The search partition's second ECO round and its sign-off.
- The ECO revision's stage on a routed top (runs/eco_revision.rst gives
  what was run on the placed top-4 and the routed slice).
- The hand-off of either revision in full, make checks-final, make
  checks-cases and the release run.
- Utilization of the final databases as the specification defines it
  (make checks-final reports it).
