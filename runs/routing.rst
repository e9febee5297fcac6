=====================================
Clock tree and routing runs
=====================================

The partitions were taken from their placed databases through the clock
tree, global and detailed routing and the final stage with flow/cts.tcl,
flow/grt.tcl, flow/droute.tcl and flow/final.tcl, as ``make route-NAME``
runs them (4 threads for the tree and global route, 6 for detailed
routing). Timing is at SS for setup and FF for hold, both corners loaded
in each session, 5 % OCV, propagated clocks and the port budgets taken
from the tree's mean arrival. Before extraction the parasitics are
estimated from placement or from the global route.

1 Clock tree
============

cts-1 (slice) hung the four banks on the root net of the tree. The
banks were then clocked 190 ps ahead of the registers, and their 218 ps
clock-to-output no longer covered the hold of the registers that take the
read data.

.. code-block:: text

   [INFO FLW-0081] g_bank\[0\].u_bank.u_ram clocked from clknet_0_core_clk
   [INFO RSZ-0046] Found 941 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1879 hold buffers.

cts-2 chose, for each bank, the tree net whose arrival lies closest to
100 ps ahead of the registers' mean (157 to 167 ps against 260 ps). The
hold misses did not fall, because most of them were between registers:
scan hops and short paths, whose launch and capture branches part near
the root, so that the 5 % derate on about 260 ps of latency takes 26 ps
of each hold margin. The stock tree settings (no level balancing, no root
buffer) gave the same count (1,081 endpoints, 2,242 buffers), so the tree
settings were kept.

Global routing of cts-2 then showed the scan enable as one net of 2,098
pins: case analysis holds it constant in both modes, so repair had never
buffered it. cts-3 releases scan_en and test_mode for one repair with a
fan-out limit of 32 before the tree is built (47 nets, 138 buffers in the
slice).

cts-4 freed the HB delay cells for hold repair alone. Freed for the whole
stage, repair used them in the scan enable tree (885 buffers) and setup
failed at 191 endpoints, so they are barred again after hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Hold endpoints
     - Hold buffers
     - Setup WNS (ps)
     - Utilization
   * - cts-1
     - ndps_slice
     - 941
     - 1,879
     - +51.3
     - 53.9 %
   * - cts-2
     - ndps_slice
     - 1,031
     - 2,312
     - +55.3
     - (not written)
   * - cts-3
     - ndps_slice
     - 923
     - 2,103
     - +1.8
     - 53.7 %
   * - cts-4
     - ndps_slice
     - 923
     - 1,048
     - +1.7
     - 52.9 %
   * - cts-3
     - ndps_search
     - 2,439
     - 5,587
     - +8.6
     - 57.7 %
   * - cts-4
     - ndps_search
     - 2,439
     - 2,558
     - +3.1
     - 56.7 %

Setup fell from +55 to +2 ps in cts-3, the first run in which clock gates
were moved up the tree (14 in the slice, by 11 to 26 ps). The registers of
one gated branch spread over about 60 ps and a move follows their mean, so
some registers of a moved branch end up early. The worst path now runs from the
coarse-delay group register to the CORDIC's first stage. Both partitions
are over their utilization targets (52 % and 54 %) after the tree, by
the hold buffers.

2 Global route
==============

grt-1 (slice) at the stock layer adjustment of 0.25 did not converge: 340
overflows after ten iterations, 224 of them on M4, all at the read port,
where 191 pins share the 11 um of east edge above the bank column. At 0.10
the overflow fell to 11 after ten iterations and to none in the full run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Adjustment
     - Overflow
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - grt-1
     - ndps_slice
     - 0.25
     - 340 (10 iterations)
     -
     -
   * - grt-2
     - ndps_slice
     - 0.10
     - 0
     - -2.7
     - +10.6
   * - grt-2
     - ndps_search
     - 0.10
     - 0
     - -7.1
     - +1.8

The first detailed route stopped at once, because the router no longer
takes -bottom_routing_layer and reads the layers that set_routing_layers
gave.

route-1 (both partitions, 64 iterations, 6 threads each) was lost. The
slice's route took 2 h 40 min: 6,021 violations after the first pass, 22
after the fourth, 9 by the 16th and 6 at the 64th, where it ended, with
no antenna fault. The filler step then stopped before the database was
written:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for SLVTN.

Repair had swapped a few cells to SLVT, whose rows need SLVT fillers. The
search partition's route (10,026 violations after the first pass, 29 at
the 12th iteration, about 5 minutes an iteration) was stopped at that
point, since it would have met the same fault after some 50 more
iterations. route-2 writes the routed database ahead of fill, places both
flavours' fillers and stops the router at its tenth iteration.

route-2 finished at the slice and not at the search partition. The slice's
route ended at its tenth iteration with 15 violations (47 after the fifth,
22 after the seventh) and no antenna fault, and 78,825 fillers were placed.
The final stage extracted its parasitics, wrote the netlist and DEF, and
the GDS and the three timing views followed. The flow's own report of the
extracted slice, with both corners loaded in one session:

.. code-block:: text

   [INFO FLW-0051] final setup WNS 22.7 TNS 0.0, hold WNS -34.4 TNS -200.6 ps

A sign-off run of the slice's timing, layout and deck groups
(``signoff run signoff/ndps_slice.toml --only timing,layout,decks``) then
passed placement, macros, grid, antenna, parasitics, corners and slack,
each of which it times one corner a session, and left routing (the 15
router violations: M5 end-of-line and one M5 short between the supply
straps and FFT pins at the south edge, V4 cut spacing, two M4 spacings
at bank pins), LVS (that short) and electrical open. Its DRC deck and
clock check had not reported when this record was written. The search
partition's route-2 reached its second iteration (10,026 violations after
the first, 50 minutes each) before it was stopped, and it has no routed
database.

.. figure:: ../doc/images/ndps_slice_routed.png

   The routed slice: cells (left) and signal wire density (right). The
   bank pin edges carry the densest wiring.

route-3 (search partition, ``make route-ndps_search`` with 10 threads,
the flow of route-2 unchanged) ran its ten iterations in 58 minutes (7 h
13 min of processor time, 19 GB at its peak). The violations fell from
10,026 after the first pass to 1,537 after the third, 231 after the
fourth, 154 after the ninth and 33 at the end; no antenna fault, and
216,556 fillers placed. The final stage, the GDS and the three timing
views followed (``make final-ndps_search gds-ndps_search views``). The
flow's report of the extracted partition, both corners in one session:

.. code-block:: text

   [INFO FLW-0051] final setup WNS 28.4 TNS 0.0, hold WNS -23.8 TNS -50.5 ps

Whole sign-off runs of both partitions followed (``signoff run
signoff/NAME.toml -j 3``). Besides the record, which the first run with
``--record`` writes, the slice's run leaves five checks open and the
search partition's three:

.. code-block:: text

   ndps_slice   routing      15 router violations (section 2 above)
   ndps_slice   lvs          1 short: VDD to fft_i[4] on M5 at 31.494 0.263 um
   ndps_slice   drc          M5.AUX.3 2, M5.S.1 4, M5.S.2 2, all at x 31.2 to 31.5 um, y 0.2 to 0.4 um
   ndps_slice   electrical   38 pins over 320 ps at SS, worst u_despread.write_data[38]/SE 0.658 ns;
                             scan_in[0], scan_in[2], scan_out[0..2] meet a flop with no buffer
   ndps_slice   clocks       port skew 71.0 ps at SS (at most 52.1), 132 of 250 port registers over;
                             clock-pin slew 129.4 ps at TT (at most 60), 27 of 2,097 pins over
   ndps_search  routing      31 router violations, 23 of them against the keep-out obstruction
   ndps_search  electrical   156 pins over 320 ps at SS, worst 4.307 ns on a tie-low net of 65 loads
   ndps_search  slack        setup -6.2 ps at SS (1 endpoint), hold -6.5 ps at FF (3 scan hops)

Every other check passes at both levels, DRC and LVS of the search
partition included. The slice's DRC and LVS misses are the router's south
edge: the 37 FFT pins stand on M5 within 1.8 um at the middle of the
edge, where the supply straps and rails meet them. The scan enable and
test mode trees were buffered on placement estimates in the tree stage
and are held constant by case analysis in every later repair, so no
stage saw their routed loads. The search partition's tie-low cell was
never split, because the floorplan stage runs no tie fan-out repair.

3 Top
=====

The top was taken through placement, the clock tree and a first global
route in a scratch build, against partition views written from the
partitions' global-route databases with estimated parasitics (their
routed views did not exist yet). Its figures are estimates for that
reason.

Placement met setup (+77.5 ps, 22.3 %). The tree balanced the top's
registers against the partitions' insertion delay of about 280 ps, which
put the top's own registers at 576 ps. The clock tree stage then missed
setup by 168 ps on the ring address into the core domain, where hold
repair had put seven HB4 cells (650 ps) for the ring domain's 300 ps hold
uncertainty; the bound on that crossing is now two core cycles (the
constraint's comment gives the reason). Hold repair stopped with the ring
inputs 194 ps short (RSZ-0064).

The global route did not converge. With one congestion iteration at a
0.10 adjustment:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        461132    94077     20.40%       10 /  0 /  3256
   M4        439295    90574     20.62%        6 /  0 /  5546
   M6        772287   153534     19.88%       20 /  0 / 19608
   M7       1641258    29996      1.83%        2 /  5 /   328
   Total    4271972   535385     12.53%       40 / 18 / 29621

Every partition interface sits at the north end of the row, so the first
reading was that about 700 read signals cross it horizontally in a band
of about 26 um. That reading was wrong; the probes below found the cause
(design review record, DR-17).

3.1 Congestion probes (top-2)
-----------------------------

A probe is ``global_route -congestion_iterations 2 -allow_congestion``
at the flow's 0.10 adjustment on a saved database, 2 threads, with the
overflow of its congestion report summed in 16 x 12 um bins. On the
scratch build's placed top it gave 1,184 overflows and on the same top
after its tree 32,527 horizontal and 13,448 vertical, all over the north
part of the search partition (x 160 to 245 um, y 96 to 196 um). The same
top placed with routability-driven placement, with a density of 0.40 or
with both gave 1,062 to 1,380 before its tree, so placement was not the
cause. Neither were the tree's non-default rules: with them taken off
the probe still gave 25,902.

The top was then built again in the project build on the partitions'
final views (``make cts-ndps_top``; placed setup +59.8 ps, 22.3 %; tree
setup -138.6 ps, hold +13.2 ps, 2,313 hold buffers in that pass), and
its probe gave 43,374 horizontal and 21,243 vertical overflows. Counting
the cells in the north strip over the search partition (x 180 to 245 um)
showed 448 um2 of cells after placement and, after the tree, 2,108 HB4
delay cells more. Following each delay chain to its load:

.. code-block:: text

   176 u_ring.u_node.in_data/D      160 u_ring.u_node.in_data/SI
   158 u_ring.ring_out_data/SI      153 u_ring.access_wdata/SI
   150 u_ring.u_node.read_data/SI    92 u_report.skid_data/SI
    78 u_ring.u_node.addr/SI         77 u_ring.u_node.read_addr/SI

The ring domain's 300 ps hold uncertainty asks for about eight delay
cells on every ring register input, D and scan input alike, and the ring
pins stood at the north centre, over the search partition, where the job
table, the report and the allocator meet. top-2 moves the ring ports and
ring_clk and ring_rst_n to x 262 to 356 um, over slices 2 and 3, whose
strip was empty. After the tree (setup -0.6 ps, hold +9.7 ps, 3,971 hold
buffers, 27,051 cells) the probe gave 1,636 horizontal overflows and none
vertical, half of them around the ring at x 304 to 320 um.

3.2 Global route (top-2)
------------------------

``make grt-ndps_top`` (8 threads) converged in 48 minutes of global
routing:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        461223   114589     24.84%        0 /  0 /  0
   M3        565168   174084     30.80%        0 /  0 /  0
   M4        439295    93008     21.17%        0 /  0 /  0
   M5        392832   106482     27.11%        0 /  0 /  0
   M6        772287   106813     13.83%        0 /  0 /  0
   M7       1641258   133013      8.10%        0 /  0 /  0
   Total    4272063   727989     17.04%        0 /  0 /  0

The repair that follows in grt.tcl then made no progress in 25 minutes: a
stack sample showed repair_design inserting a repeater and the router,
in incremental mode, re-routing the whole die for it
(``FastRouteCore::getOverflow2D`` under ``updateDirtyRoutes`` under
``makeRepeater``). The run was stopped and its route lost, since the
stage wrote its database only at its end. The tree stage had already
repaired the top (setup -0.6 ps, hold +9.7 ps), so top-3 bounds the route
at 20 passes, leaves what overflow remains to the detailed router and
skips the repair (settings in the top's setup). Its first try started the
whole 20-pass route four times, about 9 minutes each, as the router's
congestion fallback dropped the clock nets' non-default rules a group at
a time (GRT-0273); the rules now come off the 68 clock nets before the
route. Its second try routed in 13 minutes and then stopped on EST-0005,
since a route left with overflow gives no routed estimate, again before
its database was written. The stage now writes its database before its
reports and times such a route on placement estimates. The third try's global
route:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        461223   101515     22.01%        3 /  0 /  44
   M3        565168   145247     25.70%        1 /  0 /   1
   M4        439295    85163     19.39%        3 /  0 /  88
   M5        392832    77952     19.84%        1 /  3 /  27
   M6        772287   123932     16.05%        7 /  0 / 430
   M7       1641258    63178      3.85%        1 /  3 /  50
   Total    4272063   596987     13.97%       16 /  6 / 640

   [INFO FLW-0051] grt setup WNS -14.8 TNS -28.7, hold WNS 9.7 TNS 0.0 ps

The allocator loop's placed slack is 114.4 ps in this build, against the
150 ps that the specification asks at placement (48.8 ps after the tree).

3.3 Detailed route (top-3)
--------------------------

The top's detailed route (10 threads) took 21 minutes for its first
pass, which left 33,649 violations, and its second pass stood at 23,561
after half of the die in 15 minutes. At that rate the ten passes would
have taken about four hours, so the run was stopped and the top's setup
now stops the router at its iteration 1, which is its second pass (12
threads). That run left 15,840 violations after 40 minutes, and the
final stage, the GDS with the five partitions merged, and the top's whole
sign-off run followed. The flow's report of the extracted top, both
corners in one session, with the partitions' own views:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33649.
   [INFO DRT-0199]   Number of violations = 15840.
   [INFO FLW-0051] final setup WNS 169.8 TNS 0.0, hold WNS -118.4 TNS -6106.3 ps

.. figure:: ../doc/images/ndps_top_routed.png

   The routed top: cells and fillers (upper) and signal wire density
   (lower). The densest wiring is the ring's delay cells over slice 2.

The top's whole sign-off run (``signoff run signoff/ndps_top.toml -j 8
--record``, 70 minutes, at commit 5c19e6d) ended:

.. code-block:: text

   SIGNOFF FAIL ndps_top (not signed off): 15 passed; failed: rtl, crossings,
   placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics,
   clocks, electrical; open: slack, levels

   slack       setup -626 ps at SS (434 of 7,529 endpoints), hold -70 ps at FF (139)
   electrical  1,310 pins over 320 ps at SS, worst 1.353 ns at a scan-enable fan-out buffer
   lvs         353 shorts, VDD to VSS among them
   rtl         1,243 of 2,959 registers' next states differ from the RTL
   drc         M4.AUX.3 1,162, M4.S.1 942, M4.S.2 1,025 and 13 more rules

Placement, macros, grid, antenna, corners and parasitics failed only on
pending rows written before the top was routed, under which nothing
failed; those rows are removed. Crossings failed on a shift-mode reset
entry that matched no crossing; it is removed, and ``signoff run
signoff/ndps_top.toml --only crossings`` then passes. The project's own
final checks on the same databases (``make checks-final``, 638 s at 4
jobs) pass IR drop, channels, SLVT share and every level's own timing,
and fail flat timing (setup -824.4 ps, hold -390.5 ps at the partitions'
inputs), utilization of both partitions, the keep-out (30 M1 to M4 shapes
of the search partition's routing inside it) and the top's clock slew
(343 ps at a leaf buffer against 320 ps).

The same scratch build checked the top's scan stitch. On the first
placement the stitch had cut the partitions out of the chains, and then
left the port's name on the net that joins a partition to the top's
stripe. With both mended, ``make scan-shift-chip`` on the top's global
placement and the partitions' global-route netlists passes:

.. code-block:: text

   chip: 189904 cells, 15949 scan flops, 16 chains
   SCAN STRUCTURE PASS chip
   SCAN SHIFT PASS chip, 2153 cycles, 16 chains

4 ECO trials on the routed slice
================================

An ECO round on the routed slice was tried in a scratch folder and did
not land; no database of it is used. The round read route-2's database,
removed the fillers, extracted the wires, released scan_en and test_mode
from case analysis for repair_design (5 slew misses, 12 buffers), put a
buffer on each port that met logic directly (8 ports), legalized the new
cells with every other cell locked, took the wires off the 48 nets whose
pins had moved or that the router's report named, and ran global_route
-end_incremental and detailed_route. The router's first pass then stood
at 305,503 violations at 30 % of the die. With the guides of the untouched
nets cleared, and again without the port buffers, it stood at 305,535
and 306,797.

Two control runs of detailed_route on the unchanged routed database, one
with the fillers kept and one with them removed, showed 61 violations at
60 % of the first pass, and both stopped there:

.. code-block:: text

   [ERROR DRT-1231] Pin u_coarse.latest_im\[56\]$_DFF_P_/SE does not have access point

So the router cannot take up the routed slice as it stands, and the cause
of the jump after the repairs was not found. The slice's misses stay open
for a routed-database ECO or a new pass of the flow.
