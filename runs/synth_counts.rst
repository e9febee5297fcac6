==========================================
Synthesis cell counts and partition budgets
==========================================

Every level was synthesized by Yosys (flow/synth.tcl) from the RTL in the
work tree as soon as all three levels first linted, at SS with the LVT
library alone. Flops map to DFFHQNx1 only, so each has its scan twin SDFHx1. ABC
maps with the delay-driven script of the flow (abc_area.script) at the real
period of 1041.7 ps, with no adder map and no early ABC pass. The command
was ``make -j4 synth THREADS=1``. It took 80 s for all four netlists. The
slice RTL changed while the record was written, and its figures are from
the second run of ``make synth``, which rebuilt the slice alone.

1 Cell counts by level
======================

The counts below come from build/NAME/reports/synth_stat.txt and are
gathered in build/reports/synth_counts.txt. Logic cells leave out buffers
and ties, as sign-off's logic_cells figure does.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Buffers
     - Flops
     - Macros
     - SLVT
     - Plan
   * - ndps_slice
     - 37,346
     - 36,040
     - 1,305
     - 2,881
     - 4
     - 0
     - 20,000
   * - ndps_search (b = 1)
     - 59,080
     - 57,260
     - 1,818
     - 4,177
     - 2
     - 0
     - 24,000
   * - ndps_search (b = 2)
     - 110,524
     - 106,844
     - 3,678
     - 6,742
     - 2
     - 0
     -
   * - ndps_top
     - 23,889
     - 22,206
     - 1,681
     - 3,468
     - 5
     - 0
     - 10,000

The top's five macros are the four slices and the search partition, which
stay black boxes there. The slice is within the 60,000 logic cells that
its limits allow in the synthesized netlist, and the top within 30,000.
The search partition at b = 1 is at 57,260 logic cells against a limit of
72,000, and it is more than twice the plan.

2 Cell counts by unit
=====================

Units keep their hierarchy through mapping and are flattened just before
the netlist is written (build/NAME/reports/synth_units.txt). The largest
overruns against the plan are listed first in each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Copies
     - Cells each
     - Plan each
   * - slice
     - slice_coarse
     - 1
     - 32,012
     - 11,000
   * - slice
     - slice_despread
     - 1
     - 3,556
     - 4,000
   * - slice
     - slice_readport
     - 1
     - 1,060
     - 1,500
   * - slice
     - slice_input
     - 1
     - 497
     - 1,500
   * - slice
     - slice_bank
     - 4
     - 38
     - 1,000
   * - slice
     - slice_control
     - 1
     - 65
     - 1,000
   * - search
     - search_engine
     - 8
     - 6,354
     - 2,600
   * - search
     - search_profile
     - 1
     - 4,457
     - 1,000
   * - search
     - search_firstpath
     - 1
     - 2,590
     - 1,000
   * - search
     - search_result
     - 1
     - 282
     - 500
   * - top
     - top_xbar
     - 1
     - 14,441
     - 4,500
   * - top
     - top_alloc
     - 1
     - 5,287
     - 1,500
   * - top
     - top_jobs
     - 1
     - 2,679
     - 1,500
   * - top
     - top_ring
     - 1
     - 776
     - 1,500
   * - top
     - top_report
     - 1
     - 682
     - 500
   * - top
     - top_reset
     - 1
     - 10
     - 200

At b = 2 the search engine grows to 12,309 cells and search_profile to
7,623, while search_firstpath and search_result are unchanged.

3 Choice of b
=============

The b = 2 netlist was synthesized from a copy of the package with
BINS_PER_SWEEP = 2 (build/synth_work/ndps_search_b2), and the RTL was not
changed. The value b is chosen from both counts scaled by the
placed-to-synthesized ratio of the b = 1 placement, as the one nearer
24,000 cells.

.. list-table::
   :header-rows: 1

   * - b
     - Synthesized cells
     - Placed-to-synthesized ratio
     - Scaled cells
   * - 1
     - 62,120
     - 0.989
     - 61,457
   * - 2
     - 112,402
     - 0.989
     - about 111,200

The ratio is that of the b = 1 placement on the re-derived row (placement
record, section 8: 61,457 placed cells from the 62,120 synthesized in the
second synthesis; its counts supersede the first ones above for this
choice). It is under 1 because detailed placement removed buffers that
synthesis had inserted, and it leaves out the clock tree and hold buffers,
which come later. b = 1 is nearer 24,000 by far and is kept. The search
partition at b = 1 is still about 2.5 times its planned size, which is why
the row was re-derived (design specification, section 6.1).

4 Partition port budgets
========================

Every partition port is registered next to its pin, so a path at the top
is one hop from a register at one pin to a register or pin up to about
250 um away. Of the 1041.7 ps cycle, 31 ps of setup uncertainty leaves
1010.7 ps for each path.

A hop of 250 um was timed in OpenSTA at SS with LVT cells and 5 % derates:
DFFHQNx1, BUFx4, 125 um of M4, BUFx4, 125 um of M4 and DFFHQNx1, with the
wires as ten RC sections each (20.3 ohm/um, 0.189 fF/um from the
platform's setRC.tcl). The data arrived at 234 ps, 51 ps of it the
clock-to-output, and the setup time was 26 ps, so the pin-to-pin share of
the hop is 183 ps. The top is given 390 ps for it, about twice that, to
cover the detour around the keep-out, the skew between the partitions' port
registers and the hold buffers. Each partition keeps the rest, 310 ps on
each side, which is about six times the clock-to-output of its pin
register.

An input delay is therefore the launching side's 310 ps and the hop's
390 ps, and an output delay is the hop and the capturing side, 700 ps each.
The FFT inputs reach the slice from the south edge through the 4 um strip.
With 420 ps outside the die and 310 ps in the slice, the top keeps 280 ps
for that short path. The budgets are listed below. Every delay counts from
the mean clock arrival at the partition's registers, and every minimum is
0.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input (ns)
     - Output (ns)
   * - ndps_slice
     - every port except core_clk, scan_en and test_mode
     - 0.0 to 0.70
     - 0.0 to 0.70
   * - ndps_search
     - every port except core_clk, scan_en and test_mode
     - 0.0 to 0.70
     - 0.0 to 0.70

Every input is driven by BUFx4_ASAP7_75t_L and every output loaded with
10 fF, at the top as in the partitions. The shift mode keeps the same
delays at its 10 ns clock.

5 Netlist timing
================

Each netlist was timed with its SDC in OpenSTA at SS with ideal clocks and
no wires (build/NAME/reports/synth_timing_MODE.txt). The worst
register-to-register paths of the functional mode are listed below. Their
cells are LVT, and a placement must leave the allocator loop 150 ps of
slack.

.. list-table::
   :header-rows: 1

   * - Level
     - Startpoint
     - Endpoint
     - Cells
     - Slack (ps)
   * - top
     - u_jobs.slice_active
     - u_alloc.g_engine[3].bank_next
     - 24
     - 306
   * - top
     - u_alloc.g_engine[1].bank_now (allocator loop)
     - u_alloc.g_engine[6].bank_next
     - 23
     - 428
   * - search
     - u_profile.g_power[n].u_power.select_imag
     - u_profile.g_power[n].u_power.held_carry
     - 23
     - 309
   * - search
     - u_firstpath.step
     - u_firstpath.product
     - 21
     - 399
   * - slice
     - u_coarse.group
     - u_coarse.y (CORDIC state)
     - 19
     - 434

The worst top path runs from the slice-active flags through the request
mask and the arbiters to the next-bank registers. With the ports included,
the worst slack is 195 ps in the slice and 176 ps in the search partition,
both on pin registers into the 700 ps output budget. Hold at the ports is
-14 ps in the partitions and -306 ps on the ring ports of the top, because
every minimum delay is 0 and hold is repaired in placement.

The shift mode at 10 ns leaves 781 registers of the top unconstrained in
OpenSTA. They sit behind clock gates whose test enable is held at 1, which
OpenSTA passes no edge through. Sign-off times them.

6 Early sign-off
================

``signoff run CONFIG --early build/NAME/synth.v`` was run on every level
with the netlists above. With the configurations as committed, the sdc
check failed at every level because no port entry gives the driver, the
load, the partitions' budgets, or the scan ports and shift-mode budgets of
the top. The top also needs its design file and the partitions' RTL in it.
With those entries added, all three levels gave SIGNOFF PARTIAL
(lock, sdc, constrained and exceptions passed), with 32 exceptions at the
top and 4 in each partition (the case analysis of both modes). An earlier
run failed the exceptions check on a bound whose comment sat two lines
above it, which was then moved.

7 Open items
============

* The placed-to-synthesized ratio of the search partition at b = 1.
* Placed timing of every level, and the allocator loop's slack after
  placement.
* The SLVT share is 0 %. The cap of 28 % applies to whatever the placement
  repair swaps in.
* The crossings check has not run, since it needs a database.
* The RTL was still being written when these counts were taken, so the
  counts must be taken again at RTL freeze.
