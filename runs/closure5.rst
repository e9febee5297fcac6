========================================
Gardena-NDPS closure record, fifth round
========================================

This record continues the closure record into its fifth round. The
crossbar's select registers were split between its halves (DR-19 of the
design review record), and the top was laid out again from synthesis
(run top-10). The ECO stage was changed so that its repairs see the
wires of the nets that they make, and the search partition's first-round
database went through a second ECO round with a strip beside the
keep-out (run search-3). Each run was made in a build folder of its own
from a copy of the repository at the commit named, with the thread count
given. A figure is the flow's own stage report unless it is named as
sign-off's.

1 Crossbar selects across the search partition
==============================================

Sign-off's setup report of top-8 (files of commit 6de67b4, whole run of
the fourth closure record, section 6) was grouped by start and end
register, array indices taken out:

.. code-block:: text

   endpoints  worst ps  from                               to
   143        -471      u_xbar.g_engine[].bank[]           u_xbar.g_engine[].east_data[]
    60        -470      u_xbar.g_engine[].bank[]           u_xbar.g_engine[].west_data[]
    41        -552      u_xbar.g_engine[].half_east        u_xbar.est_data[]
    16        -122      u_alloc.engine_enable[]            u_alloc.g_engine[].bank_now[]
    16         -51      u_alloc.g_engine[].bank_now[]      u_alloc.engine_addr[]
    11        -375      u_report.lookup_id[]               u_report.report_data[]
    11        -357      u_report.lookup_id[]               u_report.skid_data[]
    11        -278      u_alloc.engine_enable[]            u_xbar.rd_req_addr[]
   (and 24 groups of 8 endpoints or fewer)

The worst path of the first group on top-7's route (5_2_route and its
SPEF, slow corner): u_xbar.g_engine[4].bank[2] launches at 252.6 ps, its
buffer place2942 at (73.0, 139.3) um drives 69.2 fF (62.2 fF of wire) to
the select decoder at (145, 163) um, whose slew reaches 938.5 ps there,
and the decoded selects fan out from x = 145 um to the east half's
AND-OR gates at x = 237 to 266 um. The same path on the placed database
(top-5m's 3_place_detail, placement estimates) had +297.3 ps: place2942
drove 24.9 fF. One register held the bank number that both halves
decode, so its selects crossed the search partition, where no buffer can
stand, and the route over the partition ran long.

The delay line's last stage is now held once in each half (commit
6bcaebc): bank_west drives the west half's one-hot select and bank_east
the east half's, and bank_east's top bit gives the final select its half.
The return latency is the same. Checks on the changed RTL:

.. code-block:: text

   signoff run signoff/ndps_top.toml --only design,bench -j 3
     PASS design 14 of 14; PASS bench 14 of 14 (search_cycles 32319, bins_per_sweep 1)
   make port-trace
     PORT TRACE PASS current RTL against ccf4947f6e3c: 10 of 10 runs identical
     PORT TRACE CASE port_trace_late_report.patch differs as it must

Run top-10 synthesized the top again and placed it with the unchanged
flow (eight threads, commit 6bcaebc's RTL, the slice's close-5 and the
search partition's close-1 views):

.. list-table::
   :header-rows: 1

   * - Stage
     - top-5m (top-7's placement and tree)
     - top-10
   * - Placement, setup (ideal clocks)
     - +48.4 ps
     - +50.1 ps
   * - Tree, setup / hold
     - -0.3 / +11.6 ps
     - +1.0 / -183.6 ps
   * - Global route, overflow and passes
     - 0 after 25 passes
     - 0 after 3 passes (2 min)
   * - Global route, wire length
     -
     - 302,782 um
   * - Global route, setup / hold on its estimates
     - -427.2 / -15.2 ps
     - -71.2 / -180.5 ps
   * - Allocator loop, tree / global route
     - +3.2 / -43.3 ps
     - +7.9 / +112.3 ps

No crossbar path is among top-10's 20 worst on the global route; they are
the two scan outputs (-71.2 and -66.9 ps, from allocator flops 295 um
away), the allocator's enable to address paths (-45.0 ps) and the report
port's lookup to data paths (-39.3 ps).

2 Hold at the top's tree
========================

Top-10's tree left hold at -183.6 ps: the hold repair found 1,000
endpoints, put in 14 buffers and stopped with RSZ-0064, leaving the ring
domain's scan hops between two rising flops (u_ring.access_wdata to
u_ring.u_node.mid_data, 300 ps of hold uncertainty) short. A second call
of the repair on the saved tree (probe, two threads) took them to +15.0 ps
with 248 buffers and left setup at +11.6 ps. The tree stage was changed
to call the repair again while hold is short (commit e8ff2df) and the
tree and the global route were run again: the tree ended at +13.9 ps of
hold with 142 more buffers, but the global route then took 44 congestion
passes (26 min), its wires grew to 376,880 um, and the clock trunks were
detoured: the bank data registers' clock arrived at 544.4 ps at FF, and
the global route read setup -254.9 ps and hold -254.1 ps (TNS
-66,390 ps). The change was reverted (commit d2bafdc), and top-10's
detailed route starts from the first tree and global route; the ECO stage
repairs hold on the extracted wires.

3 ECO stage: estimates for the nets that it makes
=================================================

Top-8's first ECO round had read the route's SPEF alone, so a buffer
that the repair put in had no wire to drive in the repair's view, and the
legalizer then moved buffers that the repair had placed over the search
partition into the channels. The stage was changed (commits f153e3d and
eaf9dcc):

- a placement estimate is made first and the SPEF read over it, so that
  the nets that the repairs make or change are estimated from their
  places (a probe on top-7's route: report_net on place2942's net reads
  62.19 fF of wire with or without the estimate under it);
- after legalization, the new cells that moved more than 5 um from the
  repair's place are counted; while there are any, the repairs run again
  on the legal places and the cells are legalized again (at most two
  passes);
- the repairs run outside the global router's incremental mode. In it,
  with the estimate on, repair_timing took its parasitics from global
  routes read back from the guides and stopped on the first net that it
  touched (GRT-0703 after the port buffers; RSZ-0074 on place1587/Y
  without them; probes V1 to V3 on top-7's route, two threads each);
- after the repairs the whole design is routed globally again in three
  passes, so that every freed net has guides. The incremental mode,
  started after the edits, gave no guide to 277 of the 1,013 freed nets
  (the nets that the repairs had made), and a route to no overflow took
  30 passes and began to drop the clock nets' non-default rules.

Trial on top-7's route (ECO_TRIAL=1, three threads, round 1, the
slice's close-5 and the search partition's close-1 views):

.. code-block:: text

   repair_design    244 slew violations, 63 resized, 186 buffers in 243 nets
   port buffers     21
   repair_timing    119 setup endpoints at -179.6 ps
   legalized        77 new cells more than 5 um from the repair's place
   repair pass 1    37 slew violations repaired, no hold violation;
                    0 new cells more than 5 um away
   estimates        setup +5.0 ps, hold +15.0 ps (SPEF and estimates)
   freed            1,013 nets (497 router violations read)
   global route     3 passes, 24 s; every freed net has guides

4 Search partition: second ECO round with a strip beside the keep-out
=====================================================================

Close-1's first round (b3's 5_3_eco) left four M4 violations where wire
ends meet the keep-out obstruction's west edge at x = 47.547 um: two
shorts reaching 56 and 152 nm into it and two spacings of 40 nm (router
report of the first round). The ECO stage now treats a violation whose
sources name an obstruction as it treats one against a macro: from the
round that the level names (the search partition: 2), the violation's
layer is blocked in a 0.1 um strip outside the obstruction's nearest
edge, for that round's route only (commit f153e3d).

Run search-3 took the first round's database and its extraction
(search-2's, the same database) through the second round, four threads
at first:

.. code-block:: text

   first try (commit f153e3d's stage)
     repairs        no slew or setup violation, 2 hold buffers
     strip          M4, 0.1 um along the keep-out's west edge at x = 47.447 um
     freed          8 nets (4 router violations read)
     route passes   320, 263, then DRT-1231 at the third pass on
                    g_engine[4].u_engine.g_lane[0].u_lane.u_mac_imag.held_carry[9]/SI
                    after 30 min; every signal wire freed (63,467 nets);
                    stopped, since search-2 had routed the die so to 235
   second try (a first form of the fallback, never committed)
     route passes   347, 268, then DRT-1231 on the same pin after 75 min
                    (beside top-10's route); the pin was read from the log,
                    but its cell was looked up without the escapes that the
                    database keeps, and no wire was freed; stopped
   third try (commit ed9b855, five threads)
     freed first    143 nets on the cells within 1.5 um of that pin
     route passes   730, 271, 271, 17, 17, 14, 14, 14, 14, 14, 14 (no stop)
     final          setup +7.3 ps, hold +4.9 ps
     sign-off       --only routing on its final database (commit 4b972bf's
                    files): 4 violations, all at the keep-out's west edge:
                    M2 and M3 spacings and an M4 short of net2213 at
                    (47.54, 87.90) um, an M4 short of _039022_ at
                    (47.55, 83.63) um

Of the 14 that the router reported with the strip in place, 10 were
against the strip itself and went with it; the 4 left reach into the
keep-out's obstruction as before, at other places along the same edge.
The first round's database stays the search partition's result, and its
row of signoff/pending stays.

6 Sign-off on top-10's detailed route
=====================================

Sign-off ran with --only on top-10r (the final stage on top-10's detailed
route, no ECO round; its GDS streamed with close-5's slice GDS and the
search partition's close-1 GDS), from a clone of commit 4b972bf with the
top's pending rows taken out, four jobs:

.. code-block:: text

   signoff run signoff/ndps_top.toml -j 4 --only slack,electrical,clocks,routing,
     parasitics,placement,rtl,equiv,crossings,corners,constrained,sdc,exceptions,structure,size

   PASS  size, structure, equiv, placement, crossings, rtl, parasitics,
         corners, constrained, exceptions, sdc
   FAIL  electrical   slew/func/SS 210 pins over, worst u_jobs.u_lost_gate.u_icg/SE
                      1.177 ns; capacitance 1 pin, u_alloc.g_bank[10].above[6]/QN 63.5 fF
   FAIL  slack        setup/func/SS -0.083271 ns, u_report.lookup_id[0] to
                      u_report.report_data[11], 87 of 7761 endpoints;
                      output_setup/func/SS -0.041699 ns at scan_out[2];
                      hold/func/FF -0.18351 ns, u_ring.access_wdata[10] to
                      u_ring.u_node.mid_data[10]/SI, 64 of 7756 endpoints;
                      output_hold/func/FF -0.019733 ns at ring_out_data[0]
   FAIL  clocks       port_skew/func/SS/core_clk 0.082608 ns (at most 0.052085),
                      u_xbar.g_engine[4].line_bank[2][3] at 0.353, mean 0.2703
   FAIL  routing      57 violations (16 M3 spacings, 21 shorts on M2 to M4, cut
                      and end-of-line spacings), most at x 210 to 255 um,
                      y 188 to 190 um in the north strip
   SIGNOFF FAIL ndps_top (not signed off): 11 passed; failed: routing, slack,
                clocks, electrical

Against top-8 (first ECO round, whole run): setup -83.3 ps against
-551.7 ps, 87 endpoints against 362, slew 210 pins against 710. Hold,
the SE slews and the router violations are the kind that the ECO round
repairs (top-8's round: hold from -3.3 ps to pass, router violations from
497 to 9). LVS, DRC, IR drop, gate-level simulation, mutants and the
levels check were not run on top-10r.

5 Top-10: detailed route and first ECO round
============================================

Top-10's first tree and global route (section 2) went into the detailed
route of commit d2bafdc's flow, eight threads, beside the search
partition's runs:

.. code-block:: text

   passes       13,544  4,063  3,100  473  139  83  74  62  59  59  59
   time         3 h 8 min (8 threads), 13.6 GB peak
   left         59: 22 metal spacings (most on M3 at the partitions' north
                edges, y = 184.032 um), 19 shorts, 12 end-of-line keep-outs,
                4 cut spacings, 2 end-of-line spacings

Top-7's route of top-5m's global route had ended at 497 after ten passes
(24,344 in its first).

The final stage on the route itself (run top-10r: FINAL_INPUT=5_2_route
in a folder of its own, two threads, the first ECO round not applied)
reads setup -83.3 ps (TNS -2,158.7 ps) and hold -183.5 ps (TNS -3,424.3
ps, the ring domain's scan hops that the tree left short), and the
allocator loop at +76.2 ps. The worst setup paths are the report port's
lookup to data paths (u_report.lookup_id[0] to report_data[11], 23 cells,
163 um of wire) and the allocator's enable to address paths (-70.5 ps);
top-7 read -353.6 ps and -87.9 ps on its route.

The first ECO round (commit ed9b855's stage, ten threads) on the route
and its extraction:

.. code-block:: text

   repair_design    46 slew violations, 14 resized, 58 buffers in 44 nets
   port buffers     22
   repair_timing    89 setup endpoints, 23 resized, 1 buffer removed
   hold             283 endpoints, 440 hold buffers
   legalized        34 new cells more than 5 um from the repair's place
   repair pass 1    10 slew violations; no setup or hold endpoint;
                    0 new cells more than 5 um away
   estimates        setup +5.1 ps, hold +15.0 ps (SPEF and estimates)
   freed            1,088 nets (59 router violations read)
   route passes     5,203  670  414, then the route stopped in its fourth
                    pass with DRT-0206 (checkConnectivity: net2900, one pin
                    not reached with 29 guides), 31 min after the repairs

net2900 had kept its wires, and the whole new global route had given it
guides that its wires did not meet. The placement estimate and the whole
new global route became a level setting (eco_estimate, off by default,
commit d1c1cb9), and the round was run again in the form of top-8's
round: the SPEF alone, the router's incremental mode around the edits
(ten threads, beside a CI run and the sign-off checks of section 6):

.. code-block:: text

   repair_design    46 slew violations, 14 resized, 57 buffers in 44 nets
   port buffers     22
   repair_timing    87 setup endpoints, 41 resized (13 up, 28 VT)
   hold             285 endpoints, 504 hold buffers
   legalized        36 new cells more than 5 um from the repair's place
   repair pass 1    14 slew violations; no setup or hold endpoint;
                    0 new cells more than 5 um away
   freed            1,173 nets (59 router violations read)
   route passes     5,459  726  520  79  37  37  1  1  1  1
   route time       1 h 32 min (10 threads), 15.7 GB peak
   final            setup -28.1 ps (TNS -86.1 ps), hold +12.0 ps,
                    allocator loop +112.0 ps

The worst setup paths in the final stage run from the port report_ready
to the report port's clock gate and to u_jobs.outstanding (196 um of
wire, -28.1 and -27.4 ps) and from the allocator's enable to
engine_bank[8] (-20.6 ps).

7 Own checks on the new top netlists
====================================

``make reset-xcheck`` on the synthesized netlists (slice close-5, search
close-1, top-10's synthesis): RESET XCHECK PASS at all three levels, and
the bad input was refused (status_finished = x at core_clk edge 16).

``make scan-shift`` on the final netlists of close-5, the search
partition's close-1 and top-10r (one job): SCAN SHIFT PASS for the slice
(3 chains, 763 cycles), the search partition (2 chains, 2,153 cycles)
and the whole chip (16 chains, 2,153 cycles), and the six bad chains of
its cases were refused.

``make checks-final`` at three jobs on close-5, the search partition's
close-1 and top-10r: the slice's and the top's final checks (19 passed)
and the summed IR drop pass, the search partition fails utilization
(55.40 % against 54 %) and its keep-out wires (2 routed M1 to M4 shapes),
as before, and flat timing fails:

.. code-block:: text

   timing_flat_slow_func    FAIL  setup WNS -147.3 ps (top alone -83.3 ps),
                                  TNS -2,740.4 ps; boundary u_slice2 input
                                  -147.3 ps (scan_in[6] to a slice scan input),
                                  u_slice3 input -67.9 ps; report_ready -95.8 ps
   timing_flat_slow_shift   PASS  (28 passed)
   timing_flat_fast_func    FAIL  hold WNS -183.5 ps (the ring's scan hops),
                                  TNS -5,836.0 ps; boundary u_search input -11.0 ps
   timing_flat_fast_shift   FAIL  hold WNS -55.3 ps, TNS -473.2 ps;
                                  boundary u_search input -11.0 ps

top-10r has had no ECO round, whose hold repair takes the ring's scan
hops. ``make checks-cases`` was not run on top-10.

8 Sign-off after top-10's first ECO round
=========================================

Sign-off ran with --only on top-10's final database after the first ECO
round (GDS streamed with close-5's slice GDS and the search partition's
close-1 GDS), from the same clone (commit 4b972bf's files, the top's
pending rows taken out), eight jobs:

.. code-block:: text

   signoff run signoff/ndps_top.toml -j 8 --only slack,electrical,clocks,routing,
     parasitics,placement,rtl,equiv,crossings,structure,size

   PASS  size, structure, equiv, crossings, placement, rtl, parasitics
   FAIL  slack        29 of 30 items passed: setup/func/SS -0.028026 ns, report_ready
                      to u_report.u_out_gate.u_icg/ENA, 7 of 7761 endpoints, by
                      0.08574 ns in all; hold passes at every corner in both modes
   FAIL  electrical   9 of 13 items passed: slew/func/SS 7 pins over, worst
                      u_xbar.g_engine[5].west_data[17]/D 0.3625 ns, wire5011/A
                      0.3583 ns; slew/func/TT 1 pin (wire5011/A 0.3223 ns);
                      capacitance passes
   FAIL  clocks       13 of 16 items passed: port_skew/func/SS/core_clk 0.082288 ns
                      (at most 0.052085), u_xbar.g_engine[4].line_bank[2][3] at
                      0.3535, mean 0.2712; 5 of 85 port registers over
   FAIL  routing      4 of 6 items passed: 1 short, VSS to
                      clknet_0_u_jobs.g_row[3].u_gate.gated_clk on M4 at
                      224.688 189.273 um
   SIGNOFF FAIL ndps_top (not signed off): 7 passed; failed: routing, slack,
                clocks, electrical

Against top-8 (first ECO round on top-7's route, whole run): setup -28.0
ps on 7 endpoints against -551.7 ps on 362, 7 slew pins against 710,
capacitance passes against 7 pins, 1 router violation against 9. Port-
register skew, which top-8 passed, fails: the five registers over are
crossbar delay-line registers (u_xbar.g_engine[4].line_bank) whose clock
arrives 82 ps after the mean of the port registers. LVS ran with --only
of its own (four jobs, 1,115 s): 6 of 7 items pass, and the shorts item
fails on the same short, VSS to clknet_0_u_jobs.g_row[3].u_gate.gated_clk.
DRC, IR drop, gate-level simulation, mutants, the levels check and the
own final checks were not run on this database; a whole sign-off run of
top-10 was not made.

9 Search partition: a cell and wire margin around the keep-out
===============================================================

Run search-3 moved the four violations along the keep-out's west edge
instead of clearing them (section 4). In its database the two nets named
there (net2213 and _039022_) join cells on both sides of the keep-out
(wire2214 at x 87.9 um, beside the east edge, drives fanout2091 at x
45.7 um) and drop from M5 to M2 in a via stack on the edge itself, beside
cells that abut it. The third round (search-4, commit d40cc5e with the fix
of commit 5c0d2f0, four threads) therefore moved every cell out of a band
of 0.5 um around the keep-out, with every other cell held, and kept M1 to
M4 out of the band for its route (flow/lib/eco_keepout.tcl).

.. code-block:: text

   [INFO FLW-0141] keep-out margin 0.50 um: 315 cells moved out of the band, 749 nets near it freed
   [INFO FLW-0096] 191 nets near 14 violations of the last round freed
   [INFO FLW-0091] 995 nets rerouted, 14 router violations read

The first try stopped in the placement check (DPL-0033): the end caps and
taps at the rows' ends are fixed and stood in the band's blockages. The
blockages now go before the check. The second try's route did not
converge: 4,455, 1,021, 466, 172, 136, 124, 124, 106, 106, 104 and 102
violations in its eleven passes (1 h 42 min), all of them shorts and
spacings on M2 to M4 within x 45 to 50 um, that is along the band's west
side, where the nets that pass the keep-out north and south now run in
fewer tracks. The final stage read setup +6.4 ps and hold -6.8 ps. The
run is set aside and close-1's first round stays the partition's
database, with its 4 violations. The band needs more room west of the
keep-out than this placement leaves, which means a new placement of the
partition.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup / hold, final stage (ps)
   * - close-1, first round (kept)
     - 4 in sign-off
     - slack passes in its whole run
   * - search-3, M4 strip
     - 14 (4 in sign-off)
     - +7.3 / +4.9
   * - search-4, 0.5 um band
     - 102
     - +6.4 / -6.8

10 Top-10: second ECO round
===========================

Sign-off after the first round failed on four items (section 8). Each was
traced before the second round:

- Port-register skew. Sign-off's port registers at the top are those on a
  path from or to a port in the functional mode, the scan chain's ends
  among them. The five over the bar (line_bank[2][3] of engine 4,
  line_first[3] and line_valid[1] of engine 5, report_valid and
  skid_valid) hang on register-tree leaves beside the crossbar that arrive
  55 ps after their neighbours (clkbuf_leaf_94 to 104 at 373 to 381 ps
  against leaves 100, 101 and 105 at 326 to 331 ps, the flow's view at SS).
  The ECO stage now moves such a flop to a nearby leaf of the same free
  clock whose loads' mean arrival is nearer the port registers' mean
  (flow/lib/eco_port_skew.tcl, commit d40cc5e), and the repairs that follow
  see the new arrivals.
- Setup at the report port's clock gate. report_ready's port buffer, which
  the first round put in, drove 196 um of wire to u_report.u_out_gate.
  The ECO stage's repair_design now takes the level's limit on wire
  length (150 um at the top), as placement does.
- The VSS short to clknet_0_u_jobs.g_row[3].u_gate.gated_clk: the round
  frees every net that the router's last report names.
- Slew: the round repairs on the extracted wires of the first round's
  new nets.

The round ran on the first round's database and its extraction with the
ECO stage of commit d40cc5e, eight threads. Its first try was stopped by
the kernel's out-of-memory killer after 1 h 39 min in the route, while
two trials of the ECO revision (13 GB each) and the search partition's
third round (18 GB) ran beside it; the second try ran alone with the
search partition's round and one revision trial.

.. code-block:: text

   clock core_clk: 89 port registers, mean arrival 279.4 ps, bar 52.1 ps, target within 39.1 ps
     u_xbar.g_engine\[4\].line_bank\[2\]\[3\]$_DFF_P_   +101.9 ps on clknet_leaf_103_core_clk_regs
                                                      -> clknet_leaf_81_core_clk_regs (loads' mean +26.4 ps)
   [INFO FLW-0139] 13 clock nets changed for port-register skew
   [INFO RSZ-0037] Found 5 long wires.
   [INFO RSZ-0038] Inserted 8 buffers in 18 nets.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   [INFO FLW-0133] legalized ECO: setup WNS 3.2 ps, hold WNS 15.0 ps on the SPEF and estimates
   [INFO FLW-0091] 112 nets rerouted, 1 router violations read
   [INFO FLW-0051] final setup WNS 3.1 TNS 0.0, hold WNS 11.0 TNS 0.0 ps

Eleven flops moved, each to a leaf within 40 um: the five over the bar
and six of the job table's outstanding and done-round registers, which
were within the bar in sign-off but 56 to 60 ps late in the flow's view.
The route took 2 h 17 min (756, 106, 95, 24, 19, 16, 16, 11, 1 and 0
violations in its passes), and the final stage read setup +3.1 ps and
hold +11.0 ps, with the allocator loop at +113.7 ps. The flow's final
report still lists 4 pins over the slew limit at SS: the D pin of
u_xbar.g_engine[5].west_data[17] (362.1 ps), which wire4957, a BUFx2,
drives across the search partition from x 147 um to x 245 um, where no
row can take a buffer, and three INVx1 that drive u_slice1's read-request
pins 160 um south along the channel (325 to 330 ps). The second repair
pass found 10 slew misses and inserted nothing.

Sign-off ran with --only on the final database of the second round (GDS
streamed with close-5's slice GDS and the search partition's close-1
GDS), from a clone of commit 64554ec with the top's pending rows taken
out, six jobs, every check but DRC and mutants:

.. code-block:: text

   PASS  lock, size, structure, equiv, crossings, design, placement, parasitics,
         slack, corners, grid, rtl, clocks, constrained, bench, exceptions, sdc,
         coverage, gatesim, macros, routing, power, ir, lvs, goals
   FAIL  electrical   11 of 13 items passed: slew/func/SS 4 pins over; worst
                      u_xbar.g_engine[5].west_data[17]$_DFF_P_/D 0.3621 ns,
                      _38456_/Y 0.3296 ns (also in the shift mode)
   FAIL  levels       1 of 2 items passed: ndps_search's report says FAIL, and
                      changed since: rtl/top_xbar.sv
   SIGNOFF FAIL ndps_top (not signed off): 25 passed; failed: electrical, levels

The slice's whole run was made again on the files of commit 5c0d2f0 with
--record (SIGNOFF PASS, 28 passed, its figures unchanged), since the
levels check had found its earlier report older than DR-19's change of
rtl/top_xbar.sv. The search partition's whole run was not made again, so
the levels check reads its earlier FAIL. ``make checks-final`` on the
same databases passes the top's and the slice's final checks and the IR
drop of every level, and fails flat timing in the functional mode (setup
-154.9 ps at SS on scan_in[6] into u_slice2's chain, hold -42.6 ps at FF
on the report_data outputs) and the search partition's utilization and
keep-out wires. ``make scan-shift`` passes on all 16 chains. DRC and the
mutants check were not run on top-10, and no whole run of the top was
made in this round.

.. list-table::
   :header-rows: 1

   * - Item in sign-off
     - top-8, whole run
     - top-10, first round
     - top-10, second round
   * - Setup at SS
     - -551.7 ps (362 endpoints)
     - -28.0 ps (7)
     - pass
   * - Hold at FF
     - pass
     - pass
     - pass
   * - Slew pins over 320 ps at SS
     - 710
     - 7
     - 4
   * - Port-register skew
     - pass
     - 82.3 ps
     - pass
   * - Router violations
     - 9
     - 1
     - 0
   * - LVS
     - pass
     - 1 short
     - pass

The search partition's whole run was then made again with --record on the
files of commit c241b52 (four jobs, 41 min): SIGNOFF OPEN, 27 passed, open
on routing alone (its 4 violations at the keep-out's west edge), its
figures unchanged. With it, the top's levels check (--only levels) reads
OPEN instead of FAIL: the slice passes and the search partition is open.

11 Top-10: third ECO round
==========================

The second round had left four pins over the 320 ps slew limit, and its
repair_design had neither buffered nor resized their drivers: wire4957, a
BUFx2 that drives u_xbar.g_engine[5].west_data[17] about 100 um across
the search partition, where no row can take a buffer, and three INVx1
(_38456_, _38753_, _38795_) that drive u_slice1's read-request pins
160 um down the channel. The ECO stage now sizes up the driver of every
pin that repair_design leaves over the limit (flow/lib/eco_upsize.tcl,
commit fe4c28e): the driver takes the smallest cell of its function and
threshold voltage whose slews on its net and at its own inputs are within
the limit less 5 %, on the SPEF that the stage read. Clock nets are left
alone.

The third round (eight threads, flow of commit fe4c28e before the clock
net guard, which changed nothing here) ran on the second round's database
and its own extraction. It moved three port registers of u_jobs to a
nearer leaf, sized the four drivers up and inserted 15 hold buffers, and
rerouted 41 nets. The report lines follow.

.. code-block:: text

   wire4957   BUFx2_ASAP7_75t_SL  -> BUFx4_ASAP7_75t_SL   362.1 -> 298.0 ps
   _38456_    INVx1_ASAP7_75t_L   -> INVx2_ASAP7_75t_L    334.5 -> 181.6 ps
   _38753_    INVx1_ASAP7_75t_L   -> INVx2_ASAP7_75t_L    331.2 -> 179.8 ps
   _38795_    INVx1_ASAP7_75t_L   -> INVx2_ASAP7_75t_L    333.3 -> 183.9 ps
   [INFO FLW-0133] legalized ECO: setup WNS 3.0 ps, hold WNS 15.0 ps on the SPEF and estimates
   [INFO FLW-0091] 41 nets rerouted, 0 router violations read
   [INFO FLW-0051] final setup WNS 3.0 TNS 0.0, hold WNS 13.0 TNS 0.0 ps

The detailed route took 52 min (119, 58, 53, 4, 4 and 0 violations in its
passes), and the whole round with its final stage and GDS 63 min. The
allocator loop stays at +113.7 ps in the final stage. make's recipe runs
a fourth round after this one, which was not run; the final stage was
run on the third round's database (5_5_eco).

The top's whole sign-off run was made with --record on the files of
commit fe4c28e (four jobs, beside the layout runs; DRC on the die's 160
windows ended last, after 8,876 s):

.. code-block:: text

   PASS  lock, size, structure, design, equiv, grid, placement, crossings,
         parasitics, electrical, slack, corners, clocks, constrained,
         exceptions, sdc, power, rtl, coverage, ir, bench, lvs, routing,
         macros, gatesim, mutants, drc, goals
   OPEN  levels   ndps_search: its report says OPEN (its router violations)
   figures: setup_slack_ns=0.002112 hold_slack_ns=0.012985 power_mw=151.52
   SIGNOFF OPEN ndps_top (not signed off): 28 passed; open: levels

Every check of the top itself passes, DRC included, and the top stays
open on the search partition's run alone. ``make checks-final`` on the
same databases (files of commit d5d57c3, whose check scripts are those of
fe4c28e) passes the top's and the slice's final checks and the IR drop
of every level; flat timing fails in the functional mode as before (setup
-156.0 ps at SS on scan_in[6] into u_slice2's chain and -94.5 ps on
report_ready, hold -42.4 ps at FF on the report_data outputs), and the
search partition fails utilization and its keep-out wires. ``make
scan-shift`` passes on all 16 chains (2,153 cycles).

The flat check's port budgets were then traced. The SDC takes them
against the register nearest the mean clock arrival of every register in
the view. In the top view that is u_xbar.bank_data[2][14] at a mean of
271.0 ps at SS; in the flat view, which holds every partition register
too, it is u_slice1/u_despread.i1[2] at 395.0 ps (flat check's report
lines, commit 4054042). The flat view's input and output budgets are thus
124.0 ps later than the top's, which accounts for the report_ready and
report_data misses. Against the top's reference the scan_in paths into
u_slice2 would still read about -32 ps; that remainder was not traced.
The check was not changed to take the top's reference.

The table below gives the rounds side by side.

.. list-table::
   :header-rows: 1

   * - Item in sign-off
     - second round (--only)
     - third round (whole run)
   * - Setup at SS / hold at FF
     - pass / pass
     - pass / pass (+2.1 / +13.0 ps)
   * - Slew pins over 320 ps at SS
     - 4
     - 0
   * - Router violations / DRC
     - 0 / not run
     - 0 / pass
   * - LVS, clocks, RTL comparison
     - pass
     - pass
   * - Verdict
     - FAIL (electrical, levels)
     - OPEN (levels)

12 Flat timing against the top's port budgets, and top-10's fourth ECO round (top-11)
=====================================================================================

The flat check now takes the port budgets that the top's SDC gives in
the top view (commit 4626265). Its flat view reads a copy of the SDC,
written beside its report, in which each at_mean_arrival call names the
top view's reference register, which the top view writes into its
figures; a view without that figure fails on its constraints (new case
flat_reference, which fails as it must, as does short_clock, which now
times the top view first). On top-10's third round the check then read
(files of commit 4626265, the b15 databases):

.. code-block:: text

   flat view   setup at SS, func   -21.3 ps  scan_in[6] -> u_slice2 chain (top view +56.2 ps)
                                    -3.7 ps  u_search scan_out[0] -> scan_out[12] (top view +3.0 ps)
               hold at FF, func     +0.7 ps  fft2_i[9] -> u_slice2 (was -42.4 ps)
   before      setup -156.0 ps, hold -42.4 ps against the flat view's own reference

The report port's misses were the reference alone. The scan input's
77.5 ps between the views has another cause. The slice's timing view
gives scan_in[0] a scalar setup constraint (26.6 / 36.7 ps), taken at
the view's own input slew, while the top drove the pin through a BUFx2
with 29.7 fF at 278.9 ps of slew; flat, the hold buffer behind the pin
inside u_slice2 then took 210.4 ps. Only two partition inputs had less
than 150 ps of setup slack and more than 60 ps of slew (u_slice2 and
u_slice3 scan_in[0]), and u_search's scan output read 6.7 ps worse flat,
from the search view's clock-to-output.

The ECO stage's fourth round (make's recipe ends with it; level setting
eco_partition_round) therefore sizes up the driver of each partition
input with less than 150 ps of setup slack and more than 80 ps of slew,
puts a BUFx4 beside the pin where no size reaches 80 ps, and repairs
setup to a margin of 12 ps instead of 5 ps (commit 3b9ceba). Run top-11
took top-10's third round through it (six threads, beside the ECO
revision's runs):

.. code-block:: text

   u_slice2/scan_in[0]  place2998  BUFx2 -> BUFx24 + eco_partition_1   278.9 -> 13.9 ps
   u_slice3/scan_in[0]  place2999  BUFx3 -> BUFx12f                    125.7 -> 77.8 ps
   [INFO FLW-0139] 3 clock nets changed for port-register skew
   [INFO FLW-0133] legalized ECO: setup WNS 3.0 ps, hold WNS 15.0 ps on the SPEF and estimates
   [INFO FLW-0091] 25 nets rerouted, 0 router violations read
   [INFO FLW-0051] final setup WNS 3.5 TNS 0.0, hold WNS 14.2 TNS 0.0 ps

No size of place2998 reached 80 ps, so it kept the size that gave the
lowest slew (BUFx24) and the buffer came beside the pin as well; with
the buffer, the smaller size would have served, which the step does not
try. The setup repair to 12 ps could not speed up the scan_out[12] path
(three buffers over 175 um, +3.5 ps). The detailed route took 1 h 58 min
at six threads, beside eight-thread runs (420, 87, 71, 16, 10, 6, 6 and
0 violations), and ended clean; the allocator loop reads +115.8 ps and
no pin is over the slew limit in the final stage.

``make checks-final`` on top-11 (files of commit 3b9ceba, three jobs,
950 s) passes the top's and the slice's final checks, the IR drop of
every level and every view's timing, and flat timing in the shift mode
and at FF in the functional mode (hold +0.2 ps). It fails on:

.. code-block:: text

   timing_flat_slow_func   setup -4.3 ps  u_search/u_dispatch.pin_tone_first[6] -> scan_out[12]
                                          (top view +2.3 ps; u_slice2's input +13.2 ps, was -21.3)
   final_ndps_search       utilization 55.40 % against 54 %; 2 routed M1 to M4 shapes in the keep-out

The top's whole sign-off run was made with --record on top-11 (files of
commit 3b9ceba, four jobs, beside the ECO revision's runs; DRC on the
die's 160 windows ended last, after 9,477 s):

.. code-block:: text

   PASS  lock, size, structure, equiv, placement, design, electrical,
         parasitics, crossings, rtl, corners, slack, constrained, clocks,
         exceptions, sdc, grid, bench, lvs, power, routing, coverage, ir,
         macros, gatesim, mutants, drc, goals
   OPEN  levels
   figures: setup_slack_ns=0.00311 hold_slack_ns=0.014161 power_mw=10.4393
   SIGNOFF OPEN ndps_top (not signed off): 28 passed; open: levels

The power figure is the command's, from its own activity run; it read
151.52 mW on the third round's database, and the difference was not
traced. ``make checks-cases`` on top-11 (two jobs) made all 10 bad inputs
fail on the item named, and ``make scan-shift`` passed on all 16 chains
(2,153 cycles) with the bad chains refused.
