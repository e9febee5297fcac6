====================================
First floorplan and placement runs
====================================

The three levels were floorplanned and placed from the first synthesized
netlists (37,346 cells in the slice, 59,080 in the search partition and
23,889 in the top), with the floorplan of the specification and the
functional SDC of each level. Each stage ran in its own OpenROAD session
with 6 threads: flow/floorplan.tcl, then flow/place.tcl with STAGE global
and STAGE detail, as ``make place-NAME THREADS=6`` runs them. Placed timing
is at SS with estimated parasitics from the platform's setRC.tcl, the
clock on M5, 5 % OCV and ideal clocks. Every flop was swapped to its SDFH
twin and stitched into chains by location before the figures were taken.

The slice and the top were placed. The search partition does not fit its
56 x 180 um outline, so the top was placed against stand-in views of the
search partition (abstract and slow, fast and typical timing models)
written from its floorplan database in a scratch session. Figures that rest on
those views, and every figure of the fakeram macros, which have a typical
view only, are estimates.

1 Results
=========

The table below gives each level after detailed placement. Utilization is
standard-cell area (taps included) over the core less macros and
placement blockages.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - Placed cells
     - Utilization
     - Target
     - Setup WNS
     - Setup TNS
   * - ndps_slice
     - detailed placement
     - 37,032
     - 63.1 %
     - 52 %
     - +106.0 ps
     - 0
   * - ndps_search
     - floorplan (GPL-0301)
     - (none)
     - 108.7 % (global placer's figure)
     - 54 %
     - (not timed)
     - (not timed)
   * - ndps_top
     - detailed placement
     - 24,424
     - 26.0 %
     - (none)
     - -136.6 ps
     - -23,293 ps

The targets of the specification are a WNS no worse than -52 ps at each
level and 150 ps of slack on the allocator loop. The slice meets its
timing and misses its utilization. The top misses its timing by 85 ps and
meets the loop target (217.6 ps). The floorplan check (``make
check-floorplan``) fails on the slice for utilization alone. The sign-off
tool's early run (``signoff run signoff/NAME.toml --early``) gave SIGNOFF
PARTIAL, with lock, placement (taps), constrained, exceptions
and sdc passed, on the slice's and the top's 2_place_global.odb and on the
search partition's 1_floorplan.odb. On the search partition no cell was
placed, so its tap rule was judged by the rows alone.

2 Slice
=======

The slice is placed at a target density of 0.73, which the driver derives
from the cells' share of the free area. Its worst path stays inside
slice_coarse and keeps 106 ps.

.. code-block:: text

    slack_ps  depth   wire_um  startpoint                        endpoint
       106.0     18     291.2  u_coarse.group$_SDFFE_PP0P_/QN    u_coarse.y[7]$_DFF_P_/D
       108.2     17     307.2  u_coarse.group$_SDFFE_PP0P_/QN    u_coarse.y[23]$_DFF_P_/D

The wire column sums the half-perimeter of every net on the path. The
utilization is 63.1 % against 52 %, because the netlist holds 4,550 um2
of cells where the plan allowed for 20,000 cells at about 0.15 um2 each.
At the planned 52 % the same netlist needs 8,850 um2 of free area, which
is about 86 um of slice width in place of 72. The placed-to-synthesized
cell ratio of the slice is 0.99 (repair added 3 buffers, and the
timing-driven placer removed more than it added).

3 Search partition
==================

Global placement of the search partition stops at once:

.. code-block:: text

    [INFO GPL-0018] Movable instances area:       7941.868 um^2
    [ERROR GPL-0301] Utilization 108.652 % exceeds 100%.

The netlist holds 7,010 um2 of cells before scan and 7,314 um2 after it,
against 7,499 um2 of free area in the partition (10,080 um2 less 1,404
um2 of profile macros and 1,136 um2 of notch). The floorplan was kept as
specified. To measure the placed-to-synthesized ratio that the choice of
b needs, the same netlist was placed once in a scratch copy of the flow
with the partition widened to 100 um (build/place_work/wide). That run is
not the design's floorplan. Its figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (b = 1)
     - 59,080
   * - Placed cells after detailed placement
     - 58,320
   * - Placed-to-synthesized ratio
     - 0.987
   * - Utilization at 100 um width
     - 47.5 %
   * - Width for 54 % at the same height
     - about 90 um
   * - Setup WNS
     - +95.9 ps

The ratio counts placement only. The clock tree and the hold repair of
the 2,356 SRAM inputs come later and will raise it.

4 Top
=====

The five partitions stand at the specified coordinates, moved onto the
top's M4 and M5 tracks: the row starts at y 4.032, and slices 2 and 3
(mirrored) start at x 235.992 and 319.944, so no channel exceeds 12 um.
The top's cells are placed at 26 % in the channels and strips, with the
keep-out blocked in the east channel.

The allocator loop (an engine's bank_now register, through the bank
arbiters and grants, to an engine's bank_next register) keeps 217.6 ps:

.. code-block:: text

    slack_ps  depth   wire_um  startpoint                                   endpoint
       217.6     24     144.8  u_alloc.g_engine[1].bank_now[11]/QN           u_alloc.g_engine[6].bank_next[4]/D

Every one of the 480 failing endpoints starts at a u_jobs.slice_active
register. They are listed below by register group.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Start
     - End
   * - 128
     - u_jobs.slice_active
     - u_alloc.g_engine.bank_next
   * - 128
     - u_jobs.slice_active
     - u_alloc.g_engine.bank_now
   * - 64
     - u_jobs.slice_active
     - u_alloc.engine_addr
   * - 46
     - u_jobs.slice_active
     - u_xbar.rd_req_addr
   * - 114
     - u_jobs.slice_active
     - other u_alloc and u_xbar registers

The worst path runs from u_jobs.slice_active[3] (x 316, y 182, next to
slice 3) to u_alloc.engine_addr[54] (x 113, y 188) through 28 cells. It
crosses the north strip on four buffers to the allocator's logic, which
the placer spread down the channel between slices 0 and 1 (x 76 to 83,
y 104 to 189), and returns to the north strip. Of its 1,113 ps of arrival,
about 280 ps are the crossing from x 316 to x 80, and the rest is the
masking of the bank requests by the capture-active flags in the same cycle
as the arbitration. The slice_active flags therefore sit inside the
allocator's one-cycle loop, which the plan keeps to the arbiter, the
grant select and the pointer register. The RTL owners can take them out
of it by registering the masked requests, or by a copy of each flag
registered beside the allocator one cycle earlier.

5 Floorplan faults found and fixed
==================================

Each fault below was shown by the flow's own checks during the first
floorplans and is fixed in the scripts.

.. list-table::
   :header-rows: 1

   * - Fault
     - Evidence
     - Fix
   * - The south rail of row 0 lay on the die edge and lost its vias
     - PDN-0195, then PSM-0069 on VSS in check_power_grid
     - The core starts one row up and ends two rows short of the north edge
   * - Rails and taps of the search partition ran through the notch
     - PSM-0038 on taps at x 49.9 inside the notch
     - Rows are split around the keep-out, with one more row at each side
   * - Mirrored slices snapped east off the core or widened a channel
     - MPL-0034 for slice 3, a 12.04 um channel in the floorplan check
     - Mirrored copies are moved west onto the track
   * - An output with its delay removed passed check_setup
     - tests/cases/unconstrained_endpoint.sdc placed without error
     - Each port's worst path is checked for a required time

6 Failing cases
===============

Each input in tests/cases/ was run through ``make place-case
CASE=tests/cases/NAME`` (the slice through global placement) or ``make
check-case`` (the same, then the floorplan check). Each run failed as
listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Stage
     - Message
   * - unmatched_constraint.sdc
     - global placement
     - FLW-0041, 2 warnings while reading the SDC (STA-0366 and STA-0473)
   * - unconstrained_endpoint.sdc
     - global placement
     - FLW-0044, 1 ports unconstrained: status_lost
   * - overlapping_bank_floorplan.tcl
     - floorplan
     - FLW-0024, the first two banks overlap, then FLW-0025
   * - floating_supply_place.tcl
     - global placement
     - FLW-0030 on one flop's VDD, then FLW-0031
   * - bank_facing_edge_floorplan.tcl
     - floorplan check
     - FAIL on both west banks, pins toward the near core edge

7 Not checked
=============

No level was taken past detailed placement, so hold, the clock tree,
routing, IR drop and congestion are not judged here. Signal wires in the
keep-out are not traced by the floorplan check, which therefore fails on
any routed database. The search partition has no placed database, so the
floorplan check skips it and no layout picture of it exists. The
stand-in search views carry no wire parasitics. Scan chains were traced by
the floorplan check but not simulated.

8 Second run on the re-derived row
==================================

The first run showed that the search partition could not fit 56 x 180 um
while a slice used under 40 % of 72 um. The row was re-derived in the
specification (sections 6.1 and 6.2): slices of 62 x 180 um, a search
partition of 96 x 180 um and the keep-out wholly inside the search
partition. All three levels were synthesized again from the RTL as it
stood (``make synth THREADS=4``: 20,190 cells in the slice, 62,120 in the
search partition and 21,994 in the top, the top with the allocator's own
copy of the capture flags) and placed with the same stages and settings as
before (``make place-ndps_top THREADS=6``, which places the slice and the
search partition, writes their views and then places the top). The search
partition was placed on its own floorplan for the first time, and the top
against views written from the placed partitions.

8.1 Changes to the flow
-----------------------

The row is held in flow/lib/row.tcl: die, partition widths, row height,
channel, and the keep-out as 40 x 40 um centred at 55 % of the width on the
midline. Each level's die area comes from it, and the top's floorplan and
the search partition's keep-out are derived from it.

Every partition's pins must land on the top's M4 and M5 tracks (48 nm
pitch, 12 nm offset). A 62 um slice is not a whole number of pitches, so a
mirrored slice needs an origin 40 nm past the grid, where the 72 um slice
needed 24 nm. Each copy moves west to its track, never leaving a channel
wider than 12 um, and the moves add up along the row. The placed row is
listed below.

.. list-table::
   :header-rows: 1

   * - Partition
     - Specified x (um)
     - Placed x (um)
     - Orientation
   * - u_slice0
     - 0
     - 0.000
     - R0
   * - u_slice1
     - 74
     - 73.968
     - R0
   * - u_search
     - 148
     - 147.936
     - R0
   * - u_slice2
     - 256
     - 255.928
     - MY
   * - u_slice3
     - 330
     - 329.896
     - MY

Every copy stands at y 4.032. The channels are 11.968, 11.968, 11.992 and
11.968 um wide. The search partition takes the keep-out from the die
through its placed origin, so that the keep-out stays on the die's box (x
195.6 to 235.6, y 78 to 118). In the partition's coordinates it is x
47.664 to 87.664 and y 73.968 to 113.968, 64 nm and 32 nm off the
specification's 47.6 and 74, and 8.336 um from the east edge. It is a
placement blockage and M1 to M4 obstructions, with the rows cut around it.
Engines 4 to 7 take the east edge from y 114.968 up. The top has no
keep-out blockage of its own, and its floorplan stops if a partition's view
is not as wide as the row wants.

The floorplan check takes its figures from the same file. At the top it
checks each partition's place (within 0.2 um of the specified x) and that
the search partition's abstract obstructs M1 to M4 over the whole keep-out.
The pictures are made by ``make pictures`` (scripts/layout_picture.tcl and
scripts/layout_picture.py), and the failing cases now write to
build/cases.

8.2 Results
-----------

The table below compares the first run with this one. Timing is at SS with
estimated parasitics, 5 % OCV and ideal clocks, after detailed placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - First run
     - This run
   * - ndps_slice
     - Placed cells
     - 37,032
     - 20,249
   * - ndps_slice
     - Utilization (target 52 %)
     - 63.1 %
     - 49.2 %
   * - ndps_slice
     - Setup WNS, TNS
     - +106.0 ps, 0
     - +107.5 ps, 0
   * - ndps_search
     - Stage reached
     - floorplan (GPL-0301)
     - detailed placement
   * - ndps_search
     - Placed cells
     - (none)
     - 61,457
   * - ndps_search
     - Utilization (target 54 %)
     - 108.7 % (global placer's figure)
     - 53.4 %
   * - ndps_search
     - Setup WNS, TNS
     - (not timed)
     - +90.5 ps, 0
   * - ndps_top
     - Placed cells
     - 24,424
     - 22,667
   * - ndps_top
     - Utilization
     - 26.0 %
     - 22.8 %
   * - ndps_top
     - Setup WNS, TNS
     - -136.6 ps, -23,293 ps
     - -60.1 ps, -224.9 ps
   * - ndps_top
     - Allocator loop slack (target 150 ps)
     - 217.6 ps
     - 142.9 ps

The slice holds 2,704 um2 of cells and taps in 5,496 um2 of free area, and
the search partition 7,587 um2 in 14,199 um2 (17,203 um2 of core less 1,404
um2 of profile macros and 1,600 um2 of keep-out). The ratio of placed to
synthesized cells is 1.003 in the slice and 0.989 in the search partition.
Each worst path stays inside one unit:

.. code-block:: text

    ndps_slice
     slack_ps  depth   wire_um  startpoint                        endpoint
        107.5     19     212.5  u_coarse.group$_SDFFE_PP0P_/QN    u_coarse.u_y.first[27]$_DFF_P_/D
    ndps_search
     slack_ps  depth   wire_um  startpoint                                            endpoint
         90.5     21     137.5  u_profile.g_power[0].u_power.select_imag$_SDFF_PN0_/QN  u_profile.g_power[0].u_power.held_sum[31]$_DFF_P_/D

8.3 Top
-------

The allocator now registers the slices' capture flags again
(u_alloc.active_near), and no path from u_jobs.slice_active fails. Four
endpoints fail, all from u_alloc.active_near[2] to
u_alloc.g_engine[6].bank_next, and the allocator loop misses its target by
7 ps:

.. code-block:: text

     slack_ps  depth   wire_um  startpoint                              endpoint
        -60.1     29     504.6  u_alloc.active_near[2]$_SDFF_PN0_/QN    u_alloc.g_engine[6].bank_next[0]$_SDFFCE_PP0P_/D
        -52.6     29     503.5  u_alloc.active_near[2]$_SDFF_PN0_/QN    u_alloc.g_engine[6].bank_next[2]$_SDFFCE_PN0P_/D
          0.7     27     439.2  u_alloc.active_near[2]$_SDFF_PN0_/QN    u_alloc.g_engine[5].bank_now[3]$_SDFFE_PN0P_/D
    allocator loop
        142.9     23     303.9  u_alloc.g_engine[1].bank_now[7]$_SDFFE_PN0P_/QN  u_alloc.g_engine[6].bank_next[0]$_SDFFCE_PP0P_/D

The placer put the allocator's arbiters in the north end of the channel
between slices 0 and 1 (x 63 to 88, y 149 to 191). The new flags
active_near[0] and [1] stand beside them (x 95 to 98), but active_near[2]
and [3] stand at x 165 and y 189, half way to u_jobs.slice_active[2] (x
222) and [3] (x 323), since a flop with one load and one driver settles
between them. The worst path spends 160 ps to reach the arbiters at x 64
(arrival 202.8 ps), which is the crossing that the copy was meant to
remove.

Both the worst path and the loop end in the same tail. From the bank
arbiter at x 73, y 155 (arrival 607.5 ps on the loop) the path goes east to
x 108, y 186 (cells _22898_ and _22899_), then through a BUFx6f at x 136.6,
y 153.9 at the mouth of the channel between slice 1 and the search
partition, and back to engine 6's bank_next at x 72, y 150 (837.2 ps). This
tail of five stages takes 230 ps. In a placement made earlier in this run,
before the allocator's copy of the flags, the same kind of detour passed
engine 6's slot logic (u_alloc.g_engine[6].slot_valid at x 118, y 190),
which the placer drew toward the search partition's west edge. The cells of
this run's detour were not traced to their logic.

Two fixes follow for the next run. The capture-flag copies must be placed
beside the arbiters, for example by fixing u_alloc.active_near next to
their loads after global placement, or by a second register stage in the
RTL. The allocator's arbiters and engine 6's slot logic must stay in one
cluster, which needs the allocator kept as a group in placement (its
combinational cells are flattened, so a region by name catches only its
registers).

8.4 Checks
----------

``make place-ci`` and ``make check-floorplan`` pass. The floorplan check
passes on all three levels, with the slice at 49.2 % and the search
partition at 53.4 %. At the top it finds the keep-out free of the top's own
cells and M1 to M4 shapes, and the search partition's abstract obstructing
M1 to M4 over all of it. The new checks were seen to fail on a bad input: a
copy of the top database with u_search moved 20 um east gave four failures
(M3 and M4 open over the keep-out, u_search off its place, a 31.968 um
channel). The first version of the coverage check also failed M3 and M4 on
the good database by rounding of the um figures, and now allows 1e-6 um.

The sign-off tool's early run (``signoff run signoff/NAME.toml --early
build/NAME/2_place_global.odb --out build/signoff/NAME.early2 -j 4``) gave
SIGNOFF PARTIAL on every level, with lock, placement, constrained,
exceptions and sdc passed.

Each input in tests/cases/ was run again and failed as listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Stage
     - Message
   * - unmatched_constraint.sdc
     - global placement
     - FLW-0041, 2 warnings while reading the SDC
   * - unconstrained_endpoint.sdc
     - global placement
     - FLW-0044, 1 ports unconstrained: status_lost
   * - overlapping_bank_floorplan.tcl
     - floorplan
     - FLW-0025, 2 macro placement errors
   * - floating_supply_place.tcl
     - global placement
     - FLW-0031, 1 supply pins unconnected
   * - bank_facing_edge_floorplan.tcl
     - floorplan check
     - FAIL on both west banks, pins toward the near core edge

8.5 Pictures
------------

doc/images/ndps_slice_placed.png, ndps_search_placed.png and
ndps_top_placed.png show each placed level in two panels. In the first,
cells are shaded by the share of each pixel that they cover (standard cells
blue, flops orange, taps grey), macros are grey with their signal pins in
magenta, I/O pins are green and blockages red. The second gives the wire
density of the signal nets (each net's half perimeter spread over its box,
in 2 um bins), from white through yellow to red at 50 um of wire per um2.

Every bank and profile turns its pins to the logic, and the keep-out is
clear in the search partition. The peaks of wire density are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Peak (um/um2)
     - 99th percentile (um/um2)
     - Where
   * - ndps_slice
     - 69.2
     - 61.9
     - along the bank pin edges of the logic strip
   * - ndps_search
     - 47.5
     - 28.9
     - east edge just north of the keep-out, at engines 4 to 7
   * - ndps_top
     - 77.6
     - 42.9
     - north strip along the partitions' north edges

The top's cells fill the 12 um north strip and run down the channels beside
the search partition to about y 90, while the channel between slices 2 and
3 is nearly empty.

8.6 Not checked
---------------

No level was routed, so the wire-density hot spots above are estimates and
routability at the bank pin edges and in the top's north strip is not
known. Hold, the clock tree and IR drop are not judged. The keep-out in the
search partition is 64 nm east and 32 nm south of the specification's
figures in its own coordinates, and on the specified box in the die. The
fakeram figures rest on typical views only.

9 Third run of the top
======================

The second run missed the top's target by 8 ps and the allocator loop's
margin by 7 ps, on paths from the allocator's copy of the capture flags
(u_alloc.active_near) to the pointers' next-bank registers, 29 levels and
about 500 um of wire. The copy had been placed halfway between the job
table and the arbiters. The RTL now registers the capture mask once more,
per engine and for the slice of the next cycle, so each engine's mask
stands beside its pointer and the flags reach the arbiters from a local
register. The partitions were unchanged and kept their databases. The top
was synthesized and placed again with the same flow and settings
(``make place-ndps_top THREADS=6``).

The table below compares the two runs of the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Placed cells
     - 22,667
     - 21,989
   * - Utilization
     - 22.8 %
     - 22.4 %
   * - Setup WNS, TNS
     - -60.1 ps, -224.9 ps
     - +35.9 ps, 0
   * - Allocator loop slack (target 150 ps)
     - 142.9 ps
     - 150.0 ps

The worst paths now run from scan_in pins to the scan inputs of slice 3, 3
levels and about 310 um of wire. The loop's worst path is
u_alloc.g_engine[3].bank_now[7] to bank_now[4], 19 levels and 286 um, at
150.0 ps, so the loop meets its margin with none to spare. Global placement
read -124.8 ps before repair. Hold, clock trees and routing were not run.
