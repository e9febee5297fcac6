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
