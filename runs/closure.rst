=======================================
Gardena-NDPS closure record, first round
=======================================

This record follows the first full pass (routing record) into closure.
Each section gives the cause of one class of violation, the fix that
went into the flow and the figures before and after. Runs named close-1
were made with the flow of commit ed2fd68 and the later commits named in
each section, in build folders of their own, with four threads each while
the machine also ran the bench and mutants. The earlier figures come from
the first full pass (runs route-2, route-3 and top-3). Unless a section
says otherwise, a figure is the flow's own report at the stage named.

1 Hold buffers
==============

The clock-tree stage of the first pass put 1,048 hold buffers into the
slice, 2,558 into the search partition and 3,971 into the top. The
breakdown below counts each buffer by the endpoints that its string feeds
(scripts/hold_breakdown.tcl on 4_cts.odb).

.. list-table::
   :header-rows: 1

   * - Endpoints fed
     - Slice, first pass
     - Slice, close-1
     - Search, first pass
     - Search, close-1 (15 ps)
     - Search, close-1 (5 ps)
     - Top, first pass
     - Top, top-4
   * - Scan hops
     - 681
     - 125
     - 1,629
     - 274
     -
     - 1,563
     - 179
   * - Scan hops and functional inputs
     - 74
     - 23
     - 213
     - 21
     -
     - 105
     - 47
   * - Functional inputs
     - 293
     - 369
     - 716
     - 841
     -
     - 835
     - 487
   * - Partition inputs
     -
     -
     -
     -
     -
     - (with functional)
     - 466
   * - Ring domain (all kinds)
     -
     -
     -
     -
     -
     - 1,443
     - 265
   * - Output ports
     -
     -
     -
     -
     -
     - 25
     - 42
   * - Total
     - 1,048
     - 517
     - 2,558
     - 1,136
     - 717
     - 3,971
     - 1,486

Cause. The chains were stitched by location after global placement, before
the tree existed, so most scan hops joined flops on different clock leaves
with tens of picoseconds between their arrivals. A QN to SI hop has no
logic to absorb that skew, and each needed two or three delay cells.

Fix. After the tree, each chain keeps its flops and its ends and is put
in order by clock leaf (flow/scan_swap.tcl, step reorder): the flops of one
leaf follow each other, and the leaves follow the placed snake. The slice's
three chains cover 60, 79 and 85 leaves, the search partition's two chains
208 and 199. Scan-hop buffers fell by 82 % in both partitions. The
functional remainder of the search partition is mostly its engines' input
registers (256 endpoints at in_data), whose input hold budget is 0 ps
after the mean clock arrival. The top's ring domain is treated in the ring
record (both edges of ring_clk) and its chain in section 2 of the same.

The message of commit ed2fd68 gives 30 hold buffers for the slice and
1,135 for the search partition: the first is the count that the global
route's repair added, not the tree's, and the figures above are the ones
counted on the databases.

The search partition's tree stage was run twice in close-1: at the 15 ps
hold margin of the first pass, and at 5 ps with power recovery after setup
repair (flow/ndps_search/setup.tcl), since the ECO stage repairs hold
again on the extracted wires.

2 Utilization
=============

Utilization is the standard-cell area over the core less macros and
blockages (specification, section 7.2).

.. list-table::
   :header-rows: 1

   * - Level and run
     - Detailed placement
     - Clock tree
     - Global route
     - Target
   * - Slice, first pass
     - 49.2 %
     -
     - 52.9 % (final)
     - 52 %
   * - Slice, close-1
     - 49.2 %
     - 51.5 %
     - 51.6 %
     - 52 %
   * - Search, first pass
     -
     - 56.7 %
     -
     - 54 %
   * - Search, close-1, 15 ps
     - 53.5 %
     - 55.6 %
     - 55.7 %
     - 54 %
   * - Search, close-1, 5 ps
     - 53.5 %
     - 55.3 %
     -
     - 54 %

The search partition's synthesized logic and flops alone take 7,396 um2,
52.2 % of its 14,179 um2 of free area, which leaves 262 um2 for the tree,
repair and hold buffers against 371 um2 in close-1 (clock tree 159 um2,
repair buffers 122 um2, hold buffers 73 um2, clock gates 17 um2). Fewer
hold buffers alone cannot bring it to 54 %.

3 Slice south edge and banks
============================

Cause. The 37 FFT pins stood on M5 along the south edge, and one pin fell
under a VDD and VSS strap pair at x 31.25 to 31.56 um. Its wire had no way
into the core but a bend into the strap: the M5 short of VDD to fft_i[4]
(the LVS miss), the eight M5 DRC errors and seven router violations beside
it. Two M4 spacings lay where a bank's lowest pin (read_data[0]) sat at
the top edge of the bank below.

Fix. place_pins keeps every pin of the north and south edges 0.3 um clear
of each strap pair (flow/lib/floorplan_lib.tcl, strap_pin_excludes), and
the upper bank of each column stands 0.48 um (10 M4 pitches) above the
lower one. A first try with a 0.96 um gap and four tracks between pins
stopped the floorplan (PPL-0111: 191 read-port pins for 48 slots on the
east edge), since the gap raises the read port's pin window; the minimum
distance went back to one track and the gap to 0.48 um, which leaves 203
slots for the 191 pins.

4 Search keep-out
=================

Cause. The keep-out's obstructions had their edges off the routing grid
(x 47.664 to 87.664 um in the partition), so the tracks beside them were
part-blocked. The router put wires into the obstruction at its east edge
(shorts on M2 to M4) and against its west edge (M2 and M4 spacing), and
the own check found 30 M1 to M4 shapes inside the box.

Fix. Each layer's obstruction now stands 0.1 um outside the box with its
edges half-way between two tracks (x between M3 tracks, y between the
tracks of M2, or of M4 for M4), and the rows are cut around the largest
of them (flow/lib/floorplan_lib.tcl, add_keepout_on_grid). The obstructions
run from x 47.547 to 87.795 um and y 73.845 to 114.084 um.

5 Electrical
============

The scan enable and test mode trees were built once, on placement
estimates, and case analysis hid them from every later repair. They are
now repaired again in the global-route stage with the case analysis
lifted, and in the ECO stage on the extracted wires. Every scan port meets
a BUFx2 beside its pin, added where the chains are stitched. The
synthesized netlist has one tie cell of each kind, so the placement stage
first runs repair_tie_fanout (at most four loads a tie, 0.5 um from them):
65 tie-low cells in place of the one that drove 65 loads at 4.3 ns.

6 ECO stage
===========

The ECO stage (flow/eco.tcl) reads the routed database and the SPEF of the
routed wires, repairs slew, capacitance, fan-out, the scan enable trees,
unbuffered ports, setup and hold, legalizes the new and resized cells with
the others locked, and routes again.

Cause of the earlier failure. The first trial extracted the parasitics in
the same session. Extraction drops the router's patches from the database
it runs on (the final stage already wrote its database ahead of
extraction for that reason), and the router's first pass then reported
303,788 violations. With the SPEF extracted in a session of its own
(flow/extract.tcl), the same round on the routed slice of the first pass
gave 36 hold endpoints (191 before) and 107 nets to reroute, and the
router's first pass stood at 283 violations at 60 % when it stopped with
DRT-1231 on u_coarse.latest_im[56]/SE, exactly as it did on the unchanged
database. The pin's neighbours' wires block the access points that it had
before its own wire went. The stage therefore tries the incremental route
first and, when the router stops with DRT-1231, frees every signal wire
and routes again from the global route's guides. The slice, where the stop
is certain, routes in full at once (eco_full_reroute).

7 Top, run top-4
================

Run top-4 took the top from synthesis to the global route with the ring
node on both edges of ring_clk (design review DR-18), the register-keeping
synthesis (correlation record, section 7), the partitions' abstracts and
views written from their close-1 global routes (not their final
databases), and the flow of commit fb1bd60.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-3 (first pass)
     - top-4
   * - Setup after detailed placement
     - -0.6 ps after the tree
     - -10.7 ps (allocator loop)
   * - Setup / hold after the tree, placement estimates
     - -0.6 / +9.7 ps
     - +3.3 / +12.9 ps
   * - Hold buffers after the tree
     - 3,971
     - 1,486
   * - Allocator loop after the tree
     - 48.8 ps
     - 3.3 ps (233.8 um of wire)
   * - Global route
     - 640 overflows after 20 passes
     - no overflow after 24 passes, 14 min
   * - Setup / hold on the global route's estimates
     - not reported
     - -574.4 / -349.3 ps

The partitions' clock pins now join the register tree at their own
insertion ahead of the top's registers (242.3 ps for a slice, from its view):
every slice pin was clocked at 131 to 141 ps and the search partition's at
153 ps, against 384 ps at the top's registers, on nets 11 to 128 um away.

The stage reports of top-4 (build folder of the run, reports/):

.. code-block:: text

   cts  setup WNS 3.3 TNS 0.0, hold WNS 12.9 TNS 0.0 ps
   grt  Total 4271440 531350 12.44%  0 / 0 / 0   (overflow after 24 passes)
   grt  setup WNS -574.4 TNS -103068.5, hold WNS -349.3 TNS -95843.4 ps
   grt_skew  693.8 source latency u_xbar.rd_req_addr[67]/CLK (373.4 ps after the tree)

Diagnosis. On the global route's estimates the top's clock tree is much
slower than on placement estimates: the latest register clock rose from
373 ps to 694 ps (u_xbar.rd_req_addr[67]), and the SDC's reference
register for the port budgets (u_xbar.bank_data[0][10]) from the mean to
588 ps at FF. Port hold (report_data, scan_out) then misses by up to
349 ps and the crossbar's engine data by 574 ps of setup over 398 um of
wire. The top must therefore be repaired on the global route's estimates,
which the flow leaves out at the top (repair in incremental mode re-routed
the whole die for every repeater), and its tree must be built for the
routed clock wires. Neither was done in this round, and no detailed route
of the top was started.

Allocator loop. After placement the loop spanned 313 to 324 um of wire,
between the two channels beside the search partition where its engines'
read ports lie. Three tries did not restore the 150 ps margin:

- the margin as a max-delay bound on the loop during repair after
  placement and after the tree: +3.3 ps after the tree;
- the same bound read by the timing-driven global placer (commit 52f114a):
  +2.0 ps after placement, 324 um of wire;
- an exclusive region over the north strip for the allocator's registers
  and the logic cones that feed them (5,123 cells in 968 um2): global
  placement held the loop to 251 um (+118 ps against the real period), and
  the legalizer then failed on 38 cells of the strip outside the region
  (DPL-0036). The region was taken out of the flow again.

8 Slice sign-off, run close-1
=============================

The slice's detailed route (ten iterations) ended with no violations. The
ECO stage's first run on it repaired 15 slew buffers, 12 resized cells and
24 hold buffers and routed the slice again in full to no violations, but
stopped before writing its database: its own script had been edited while
it ran (eco.tcl, line 205). A first whole sign-off run was made with the
final stage taken from the detailed route (no ECO), and a second after the
ECO stage ran again to the end (its route reached no violations at the
tenth pass); the second, with --record at commit a0686bb, is the slice's
result.

.. list-table::
   :header-rows: 1

   * - Check
     - route-2 (first pass)
     - close-1, no ECO
     - close-1 with the ECO stage
   * - routing
     - 15 router violations
     - passes
     - passes
   * - drc
     - 8 M5 errors at the FFT pins
     - passes
     - passes
   * - lvs
     - VDD short to fft_i[4]
     - passes
     - passes
   * - slack
     - passes (+3.5 / +4.6 ps)
     - setup -18.6 ps at 19 endpoints
     - setup -2.9 ps at 4 endpoints, hold passes
   * - electrical
     - 38 pins over 320 ps, worst 658 ps at SE; 5 unbuffered scan ports
     - 39 pins, worst 0.40 ns at a scan input
     - 11 pins, worst 321.5 ps
   * - clocks
     - port skew 71 ps, 27 clock pins over 60 ps at TT (129 ps)
     - port skew 67 ps, 23 pins (142 ps)
     - port skew 68 ps, 24 pins (144 ps)
   * - verdict
     - OPEN, 22 passed
     - FAIL, 22 passed (stale pending rows)
     - OPEN, 25 passed

The failing items of that run, as sign-off reported them
(build/signoff/ndps_slice/report.json):

.. code-block:: text

   slack    setup/func/SS   -0.002859 ns, u_coarse.latest_group/QN to u_coarse.u_y.first[11]/D;
                            4 of 4766 endpoints miss, by 0.006875 ns in all
   clocks   port_skew/func/SS/core_clk  0.067573 ns (at most 0.052085),
                            u_readport.request_code[0]/CLK at 0.3074, mean 0.2398; 21 of 249 over
   clocks   slew/func/TT    143.74 ps (at most 60), u_readport.field[9]/CLK; 24 of 2097 pins over
   electrical slew/func/SS  11 pins over; worst _19317_/B 0.3215 ns (at most 0.32)
   SIGNOFF OPEN ndps_slice (not signed off): 25 passed; open: slack, clocks, electrical

The flow's own final report of the ECO'd slice read setup -2.9 ps and
hold -11.4 ps (one input port); sign-off passes hold. The setup misses run
from the coarse unit's latest_group and iteration registers into the
first-term registers over about 200 um of wire. The clock misses did not
move with the smaller leaf clusters: the slowest leaf pins are read-port
registers at the north-east corner, as in the first pass.

9 Not run or not checked
========================

- No detailed route, ECO, final stage or sign-off run of the top in this
  round, and no flat timing of the new databases.
- The search partition's close-1 run at the 15 ps margin was stopped in
  its detailed route, in favour of the 5 ps run. The 5 ps run's detailed
  route reached no violations; its ECO stage's incremental route stopped
  with DRT-1231 after its second pass (225 violations), freed every wire
  and was routing in full from the guides when this round ended, so the
  search partition has no final database and no sign-off run this round.
- The ECO stage's incremental route (the default) has not routed a
  design to the end: it stopped with DRT-1231 on the slice (60 % of its
  first pass) and on the search partition (after its second pass).
