==============================
Gardena-NDPS integration notes
==============================

The block is delivered as one hardened macro, ndps_top, of 392 x 196 um
that contains four antenna slices and the search partition. It is handed
over in two revisions. The base revision is the frozen design. The ECO
revision adds starvation priority to the top's read allocator
(Gardena-NDPS design specification, section 9) and is built from the base
revision's routed top with its clock tree, ports, pins and outline
unchanged. Both revisions contain the same partitions, so their abstracts
and timing views are shared, while the top's own abstract and timing views
are written for each revision. What is seen at the ports and registers is
given in the Gardena-NDPS interface specification, and these notes give
what the chip integrator needs beyond it.

1 Placement and pins
====================

The block is placed with its long edges north and south. The pins are
placed on M5 along both long edges, grouped by interface as listed below
(x counted from the west edge of the block).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - x (um)
   * - FFT input of antenna a
     - fft{a}_valid, fft{a}_i, fft{a}_q, fft{a}_tone, fft{a}_symbol
     - south, under slice a
     - 1 to 61, 75 to 135, 257 to 317, 331 to 391 for a = 0 to 3
   * - Report
     - report_valid, report_data, report_ready
     - north
     - 136 to 190
   * - Core clock and reset
     - core_clk, core_rst_n
     - north
     - 192 to 200
   * - Ring, with its clock and reset
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid,
       ring_out_data
     - north, over slices 2 and 3
     - 262 to 356
   * - Test controls and scan inputs
     - scan_en, test_mode, scan_in
     - north
     - 1 to 30
   * - Scan outputs
     - scan_out
     - north
     - 362 to 391

The receive chains' FFT outputs abut the south edge. The MAC's ranging unit
is farther away, to the north. The pin plan is the same in both revisions.

2 Clocks and timing at the boundary
===================================

2.1 Clocks
----------

core_clk is 960 MHz with 31 ps of setup and 8 ps of hold uncertainty.
ring_clk is 100 MHz, asynchronous to core_clk, with 300 ps of uncertainty.
It must be high for at least 4.9 ns of each 10 ns cycle, because the ring
inputs are taken on its falling edge after their 4.5 ns input budget
(section 2.3) and the 300 ps uncertainty.
In scan shift both clocks run at 100 MHz. The resets and test_mode are
asynchronous or static inputs (Gardena-NDPS design specification,
sections 5.1 and 5.2).

2.2 Insertion delays
--------------------

Each partition's clock pin is a sink of the top's tree. The top balances
it by the partition's insertion delay, which is the mean clock arrival at
the partition's registers as its timing view gives it (design
specification, section 6.6). The figures are listed below, read from the
views of the slice's run close-6 and of the search partition's run
search-7 (closure record, seventh round). They change with each layout
run of a partition, and the top's tree must be built for the views it is
signed off with.

.. list-table::
   :header-rows: 1

   * - Level
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Run
   * - ndps_slice
     - 240.2
     - 180.8
     - 147.6
     - close-6
   * - ndps_search
     - 235.2
     - 177.8
     - 145.7
     - search-7

The block's own latency from its core_clk pin is given on every path of
the hand-off timing reports as the clock network delay (section 8).

The partitions' timing views give each input's setup and hold constraint
as one value, with the level's derates, taken at the view's own input
slew and an ideal clock at the core_clk pin, while the cells behind the
pin are slower at a slower slew. Timed flat through the partitions'
netlists, u_slice2's scan_in[0] read 77.5 ps worse than through the view
at 278.9 ps of slew (top-10's third ECO round). The top therefore keeps
the slew at partition inputs within 150 ps of a setup miss at 80 ps (its
fourth ECO round), and the flat timing reports of section 8 are the
reference at the partitions' boundaries.

2.3 Port budgets
----------------

The block's port budgets are the time left outside it, counted from the
mean clock arrival at the port registers, as listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - fft*
     - core_clk
     - 420 ps (input)
   * - report_*
     - core_clk
     - 520 ps (input and output)
   * - ring_in_*
     - ring_clk
     - 4.5 ns (input)
   * - ring_out_*
     - ring_clk
     - 4.5 ns (output)

3 Reset and start-up
====================

Both clocks must run during a reset. The resets are independent, so the
ring can be reset without losing the configuration and the core without
breaking the ring. The start-up sequence is listed below, and the effect
of each reset is given in the interface specification, section 7.

1. Start core_clk and ring_clk.
2. Drive core_rst_n and ring_rst_n low, in either order.
3. Hold core_rst_n low for at least 48 core_clk cycles and ring_rst_n for
   at least 4 ring_clk cycles.
4. Release both resets. The FFT inputs take beats from the 16th core_clk
   cycle after core_rst_n rises. The ring passes beats from at most 4
   ring_clk cycles after ring_rst_n rises, and the node accepts frames from
   at most 4 ring_clk cycles after core_rst_n rises. A frame refused in
   between is sent again (section 4).

After a core reset the registers hold their defaults, which give an 80 MHz
search over frequency index -500 to +500 with a fraction of one half, and
the block captures the next NDP that starts with (symbol 0, tone 0). No
configuration is needed for normal operation.

4 Firmware sequence
===================

Firmware reaches the block through the register ring. A write is one frame
with op 0. A read is a request frame (op 1) followed, at least ten ring_clk
cycles later, by a fetch frame (op 2) to the same address, which returns the
value. Every frame that comes back with done set and accepted clear was
refused and must be sent again. Frames to one node must be spaced by at
least ten ring_clk cycles, or be retried.

A search samples CONTROL, FRACTION, TONE_FIRST and TONE_LAST when it
starts, so these registers can be written at any time and take effect with
the next search. The MAC tells the reports of consecutive NDPs apart by the
parity bit, and counts lost NDPs by the lost flag and LOST_COUNT.

5 Power
=======

The block's supply pins are VDD and VSS on its M7 straps, which are
0.544 um wide on a 10.8 um pitch over the whole die. M6 straps under them
feed the partitions' M5 supply pins and the top's own M5 straps and rails.
The block's IR analysis takes every M7 strap as an ideal source along its
whole length, so the SoC grid must connect to the straps along their
length and not at their ends alone.

The static IR drop of 3 % per rail is counted from the block's M7 pins and
shared between the levels, because a partition's drop adds to the drop of
the top's grid above it. The split is listed below. Any drop in the SoC
grid up to the block's pins is outside this budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the rail
   * - ndps_top, M7 pins to the partitions' M5 pins and the top's cells
     - 1.5 %
   * - ndps_slice or ndps_search, M5 pins to its cells
     - 1.5 %
   * - Sum on any path
     - 3 %

The analysis uses 3.5 mW for each fakeram_256x128 and 2.0 mW for each
fakeram_256x64 (design specification, section 7.2).

6 Keep-out
==========

The process and thermal monitor of the SoC sits in the 40 x 40 um keep-out
at x 195.6 to 235.6 um, y 78 to 118 um of the block. The area lies inside
the search partition, which carries it as a placement and M1 to M4 routing
blockage, so no cell and no M1 to M4 wire of any level is placed there
(design specification, section 6.2). The search partition's M5 supply
straps and the top's M6 and M7 straps cross it; no signal wire of the
search partition does. The keep-out is the same in both
revisions.

7 Scan
======

The block has 16 scan chains. Chains 0 to 11 run through the slices (three
each, in antenna order) and then through part of the top's core_clk logic.
Chains 12 and 13 run through the search partition alone, whose chains are
about three times as long as a slice's. Chain 14 holds the rest of the
top's core_clk logic and chain 15 the ring node on ring_clk. In shift mode
scan_en and test_mode are both high. The scan flip-flops of ASAP7 have an
inverting output, so a chain may invert the shifted data. The chain order
is given by the netlist. The ECO revision's 16 new flip-flops join existing
chains of the top, so its chain lengths can differ from the base
revision's by those flip-flops. Every chain of both revisions is shifted
through the whole chip's final netlists before sign-off, the ECO
revision's top with the base partitions.

8 Hand-off files
================

8.1 Contents
------------

``make handoff`` builds every level of both revisions and gathers them into
build/handoff/<revision>/<level>/, with revision base or eco. With
HANDOFF_REBUILD=0 it gathers the layouts as they stand and builds nothing.
The files of each level are listed below.

.. list-table::
   :header-rows: 1

   * - File
     - Levels
     - Content
   * - 6_final.gds
     - every level
     - Layout. The top's stream contains the partitions' layouts. The
       fakeram macros have no layout in the kit, so their cells are empty
   * - 6_final.v
     - every level
     - Netlist with scan chains
   * - 6_final.spef
     - every level
     - Extracted parasitics
   * - <level>.lef
     - every level
     - Abstract (ndps_top.lef at the top)
   * - <level>_<corner>.lib
     - every level
     - Timing view at slow, fast and typical (ndps_top_slow.lib,
       ndps_top_fast.lib and ndps_top_typical.lib at the top)
   * - <level>_<corner>_insertion.txt
     - partitions
     - Insertion delay of section 2.2, in ps
   * - func.sdc, shift.sdc
     - every level
     - Constraints of each mode, with each clock's reference register
       written out
   * - timing_<mode>_<corner>_<check>.rpt
     - every level
     - Setup at slow, hold at fast, and both at typical, in func and shift
   * - timing_flat_<corner>_<mode>.rpt
     - ndps_top
     - Flat timing through the partitions' netlists, with the worst path in
       timing_flat_<corner>_<mode>_worst.txt
   * - port_trace.rpt
     - ndps_top
     - Port traces against the frozen RTL (base), or of the ECO RTL against
       the base RTL

The level reports are written by scripts/handoff_timing.tcl from the final
database, its SPEF, the kit's libraries of the corner and, at the top, the
partitions' views of that corner. The clocks are propagated and every
constraint follows the built tree, as in the flow's final stage. Every
report gives the worst slack, WNS, TNS, the parasitic annotation, the 20
worst endpoints and the five worst paths in full. The flat reports come
from the project's flat timing check, the one that ``make checks-final``
runs, made here on the revision's own top.
The SDC derates every cell and net by 5 % and the fakeram cells, whose
views are typical only, by 10 %, so timing through the macros is an
estimate.

The abstracts and timing views are written by flow/views.tcl from the
level's final database and SPEF, one OpenROAD session for each corner with
only that corner's libraries loaded. With several corners loaded, the
fast view would take the slow clock-to-output and hide hold misses. The
functional SDC is read without its driving cell (NDPS_TIMING_VIEW set),
because write_timing_model would count the clock port's driver into every
arc. write_timing_model also leaves the SDC's derates out of every arc. A
level that reads the view derates its delay arcs (clock to output) with
its own SDC, but not its setup and hold arcs, so flow/views.tcl moves each
input's setup and hold values by the change in the input's slack that
the derates make inside the level. At the top, each partition is read
through its own view of the same corner. The top has no insertion-delay file, because its views carry its
clock latency in every arc and nothing in the block builds a tree above
it.

The committed SDC takes each clock's port budgets from the register whose
clock arrives nearest the mean, through the at_mean_arrival procedure of
the sign-off command, which no other timer has. The hand-off SDC is
therefore written by scripts/sdc_figures.tcl from the level's final
database, its SPEF and the committed SDC. It is the committed SDC with the
procedure's source and calls removed and each reference written out as its
clock and register, for example ``-clock core_clk -reference_pin
[get_pins {...}]``, and its first line names the script, the SDC and the
database. The registers are those that at_mean_arrival names with the
slow corner loaded, because sign-off calls it in a session of its own for
each corner and judges the budgets' setup at slow. A timer that reads the
hand-off SDC at another corner takes that register's own arrival there,
while sign-off's session at that corner may name another register near
the mean. On the search partition's clock tree database, with parasitics
estimated from placement, this moved the port slacks at fast by 3.1 ps of
setup and 2.1 ps of hold, and at typical by 2.0 ps and 0.8 ps.

Before the SDC is handed over, it is read back in plain OpenSTA on the
final netlist and SPEF, and the committed SDC is read on the final
database as sign-off reads it. Every port delay and every port's worst
setup and hold slack at the slow corner must be equal in the two. The
sign-off command reads the committed SDC from the project, so the hand-off
holds the written one alone.

In the ECO revision the top's files come from build/ndps_top-eco. Its
partition folders are links to the base revision's.

8.2 Manifest
------------

build/handoff/manifest.csv lists every file that the hand-off must hold,
with the columns below. Its first line gives the commit that was checked
out when the folder was gathered and notes whether tracked files had
changes, in which case the commit is marked +dirty in every row.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - revision, level
     - base or eco, and the level
   * - kind
     - gds, netlist, spef, abstract, liberty, insertion delay, sdc, timing,
       flat timing, port trace
   * - file
     - Path under build/handoff
   * - commit
     - Commit checked out at gather time
   * - sha256
     - Checksum of the file, or missing
   * - note
     - Verdict of a check report or worst slack of a timing report, and
       whether the file is the base revision's

A file that cannot be made fails the target, which still writes the
manifest with the file marked missing. A timing report with negative slack
or a check that failed is handed over as it is, with its verdict in the
note.

8.3 State of the hand-off
-------------------------

``make handoff HANDOFF_REBUILD=0`` gathered all 132 files of both
revisions on the current RTL: base close-6, search-7 and top-13, ECO
revision eco-14 (files of commit f4cd05e; the manifest names the commit
of the build folder's checkout, fca952b, marked dirty, whose flow and
documents had been brought to f4cd05e's content). The top's abstract and
its timing views at slow, fast and typical are among them for each
revision. Its flat timing reports pass in the ECO revision and fail in
the base on one input, hold at FF in the functional mode -0.4 ps
(fft1_q[9] into u_slice1); its port traces pass in both. The ECO
revision's sign-off fails its cells_added goal (195 against 150).

9 ECO revision
==============

The ECO revision differs from the base revision only inside top_alloc.
Its pins, outline, keep-out, supply grid and partitions are those of the
base revision, and with the default job order its ports behave identically
(design specification, section 9.2). With job_order 1 an engine that has
lost three arbitrations at a bank takes priority there, which can hold the
other engines for a cycle and so lengthens the search.

The worst-case report time, counted from the last beat of the NDP to the
last report taken with report_ready held high at b = 1, is listed below
from the model's search schedule over every range of 40 to 1,024 tones
(``make eco-schedule``, as recorded in the run record of the ECO
revision's function checks, section 3). The MAC's time-out for the reports
of one NDP must cover the ECO revision's figure. It must also cover a
capture that starts during the search, which can hold the search until
TIMEOUT x 64 cycles after the capture's last beat, and for an unbounded
time with TIMEOUT = 0 (Gardena-NDPS interface specification, section 4.4).

.. list-table::
   :header-rows: 1

   * - Job order
     - Base (cycles)
     - ECO (cycles)
   * - 0, every range
     - 32,768 at the default range
     - equal to base
   * - 1, default range
     - 64,940 (67.65 us)
     - 64,940 (67.65 us)
   * - 1, worst of the scan
     - 66,225 (68.98 us)
     - 66,345 (69.11 us)
