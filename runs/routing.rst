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

Every partition interface sits at the north end of the row, so about 700
read signals cross it horizontally in a band of about 26 um, while the
vertical M7 stays nearly empty. The row's pin plan has to change, which
is recorded as DR-17 in the design review record. The top was not
detailed-routed, and it has no GDS.

The same scratch build checked the top's scan stitch. On the first
placement the stitch had cut the partitions out of the chains, and then
left the port's name on the net that joins a partition to the top's
stripe. With both mended, ``make scan-shift-chip`` on the top's global
placement and the partitions' global-route netlists passes:

.. code-block:: text

   chip: 189904 cells, 15949 scan flops, 16 chains
   SCAN STRUCTURE PASS chip
   SCAN SHIFT PASS chip, 2153 cycles, 16 chains
