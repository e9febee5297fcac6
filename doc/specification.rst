=========================================
Gardena-NDPS design specification
=========================================

The NDP separator receives the FFT output of four receive chains during the
four LTF symbols of a trigger-based ranging NDP in an 80 MHz channel. Up to
eight stations transmit together, each identified by one of four orthogonal
LTF cover codes and one of two interleaved tone groups, so user u = 2c + g
for code c and group g. For every user and antenna the block reports the
arrival time of the first path and its peak power to the MAC. It is closed
in ASAP7 at 960 MHz, twelve times the sample rate, and the chip carries one
block per radio.

What is seen at the ports and registers is specified in the Gardena-NDPS
interface specification. This document gives the structure, the clocking
and the floorplan, and derives the main sizes and margins.

1 Data flow
===========

Data flows from south to north. Each antenna slice despreads its FFT stream
in place into its own four SRAM banks and accumulates the adjacent-tone
correlation of each user during the last symbol. When every slice has
finished, the top hands 32 jobs (8 users on 4 antennas) to the eight search
engines in four rounds of eight. The read allocator in the top streams each
engine's tones out of the banks through the corner-turn crossbar. The
engines write their delay profiles into the profile macros, the first-path
unit finds the earliest bin above the programmed fraction of the peak, and
the top sends one 64-bit report per job to the MAC.

2 Levels and units
==================

The design has three levels. The slice and the search partition are
hardened, and the top holds the glue logic in the channels between them.
The levels are listed below with their planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cell estimate
     - Macros
     - Signal layers
   * - Antenna slice
     - ndps_slice
     - u_slice0 to u_slice3
     - 20,000 each
     - 4 fakeram_256x128
     - M1 to M5
   * - Search partition
     - ndps_search
     - u_search
     - 24,000 at b = 1
     - 2 fakeram_256x64
     - M1 to M5
   * - Top
     - ndps_top
     - (top)
     - 10,000
     - none of its own
     - M1 to M7

The units of each level and their share of the estimate are given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Cells
   * - slice
     - slice_input
     - Input register, tone and symbol tracking, LTF sign, order check
     - 1,500
   * - slice
     - slice_despread
     - Read-modify-write pipeline, 4 x 4 cover matrix
     - 4,000
   * - slice
     - slice_bank (x4)
     - SRAM wrapper, port select between despread and search reads
     - 1,000
   * - slice
     - slice_coarse
     - Adjacent-tone correlation of eight users, CORDIC to coarse delay
     - 11,000
   * - slice
     - slice_readport
     - Search read requests, code field select, read data register
     - 1,500
   * - slice
     - slice_control
     - Capture state, status, configuration
     - 1,000
   * - search
     - search_engine (x8)
     - Twiddle phase and sine table, b complex MACs, bin power
     - 2,600 each
   * - search
     - search_profile
     - Two profile macros, write and read arbitration
     - 1,000
   * - search
     - search_firstpath
     - Peak, threshold, earliest bin above it
     - 1,000
   * - search
     - search_result
     - Result queue toward the top
     - 500
   * - top
     - top_ring
     - Ring node on ring_clk, register file, handshake into core_clk
     - 1,500
   * - top
     - top_jobs
     - Job table, coarse delay collection, dispatch
     - 1,500
   * - top
     - top_alloc
     - Eight tone pointers, sixteen round-robin bank arbiters
     - 1,500
   * - top
     - top_xbar
     - Request fan-out to 16 banks, 16 x 32 to 8 x 32 read return
     - 4,500
   * - top
     - top_report
     - Report assembly and output skid buffer
     - 500
   * - top
     - top_reset
     - Reset synchronizers and pipelined reset distribution
     - 200

The number of delay bins per sweep, b (BINS_PER_SWEEP), is 1 or 2. It is a
constant of the shared package, read by the search partition and by the
allocator, and it is chosen in section 8.

3 Slice pipeline and banks
==========================

3.1 Banks
---------

Tone t is held in bank t[1:0] at address t[9:2]. A 128-bit word holds the
four 32-bit estimates of codes 0 to 3. Consecutive beats of one symbol go
to consecutive banks, so a bank is next addressed four beats later.

3.2 Read-modify-write
---------------------

Symbol 0 writes its product without a read. Symbols 1 to 3 read the word
in the cycle of the beat, add the sample times the LTF sign and the cover
matrix row of the symbol to each field, and write the word back exactly two
cycles later. The next access to the same bank comes at least four cycles
after the read, after the write, however many idle cycles lie between
beats. The despread pipeline always has the bank port, and the allocator
makes no read on a slice that reports a capture in progress.

3.3 Coarse correlation
----------------------

During symbol 3 each completed estimate is multiplied by the conjugate of
the estimate two tones earlier in the same group and accumulated per user.
The two previous write words are held in registers for this. Four complex
16 x 16 products are formed per beat in a pipelined multiplier array. At the
end of the capture one iterative CORDIC converts the eight sums to coarse
delays, 14 iterations a user, about 130 cycles in all.

3.4 Capture states
------------------

A slice is idle, capturing or finished, and while finished it may follow a
rejected NDP. The rules are those of the interface specification, section
2. A finished slice holds its banks and coarse delays until the top starts
a search, so a later NDP can neither overwrite a capture that waits for its
search nor mix two NDPs across the antennas.

The top decides a start on slice status that is two cycles old, and its
release reaches the slices two cycles later. A (symbol 0, tone 0) beat at a
finished slice that follows nothing is therefore held for two cycles, while
its beats go on into the despread pipeline. The slice flags such a start
beat from its FFT pins (status_pending), one cycle ahead of its tracking
status, so that the top starts no search after the beat. A release during
the hold confirms the capture. Without one, the held beats are cancelled in
the pipeline before they write a bank or reach the coarse correlation, and
the NDP is rejected and followed. Every antenna thus takes the same decision
for one NDP at every arrival cycle, and a rejection is counted two cycles
after its start beat.

4 Allocator, crossbar and search
================================

4.1 Tone pointers and arbiters
------------------------------

Each engine owns a tone pointer in the top, holding slice, code, group and
tone. Its bank request is slice x 4 + tone[1:0]. Each of the 16 banks has a
round-robin arbiter over the eight engines. A granted engine advances by two
tones, and a losing engine retries the same tone in the next cycle. The
one-hot bank requests of the current and of the next tone are both held in
registers, so the one-cycle loop contains only the arbiter, the grant select
and the pointer register.

4.2 Job order and search time
-----------------------------

In the default order round r holds code r for both groups on all four
antennas, with engine e = 2 x antenna + group. Engines of different antennas
read different slices, and the two engines of one antenna read even and odd
banks, so no two requests meet on a bank. A round takes 16 / b sweeps of at
most 501 tones, and the search streams for

  4 x (16 / b) x 501 = 32,064 / b cycles.

The required bound is 32,768 / b cycles, which leaves 704 / b cycles for
the coarse-delay CORDIC, the collection of the 32 coarse delays, the first
dispatch, the crossbar and engine latency and the drain of the last round.
The interface specification counts the search time from the last beat of
the NDP, so the CORDIC is inside the bound.

4.3 Crossbar
------------

A grant is registered and sent to the slice, which registers it, reads the
bank, selects the 32-bit field and registers the result. The crossbar has
two halves that follow the floorplan. The west half selects for each engine
one of the eight banks of slices 0 and 1, the east half one of the eight
banks of slices 2 and 3, and a final 2:1 select stands next to the engine
pins. Every stage ends in a register, so a read returns after a fixed
latency, and the bank number of each grant travels in a delay line to drive
the selects. The delay line's last stage is held twice, once in each half,
so that each copy drives the one-hot select of its own half only; the east
copy also gives the final select its half bit. No select crosses the
search partition.

4.4 Engines, profiles and first path
------------------------------------

An engine multiplies each estimate by a twiddle from a phase accumulator and
a 64-entry quarter-wave table and accumulates b complex sums. At the end of
a sweep the power of each bin is written to the profile macros, which hold
32 jobs x 16 bins. After the last sweep of a job the first-path unit reads
the 16 bins back, finds the peak, and returns the earliest bin whose power
is strictly greater than the programmed fraction of the peak, compared
exactly.

4.5 Job table
-------------

The job table frees an entry only when its report has been taken at the
report port. A search starts only when every slice has finished, no slice
follows a rejected NDP and the job table is empty. Report back-pressure
therefore delays the next search and never overwrites the profiles or the
jobs of the current one.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below.

.. list-table::
   :header-rows: 1

   * - Name
     - Source port
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - core_clk
     - core_clk
     - 1.0417 ns (960 MHz)
     - 31 ps, 8 ps
     - every level
   * - ring_clk
     - ring_clk
     - 10 ns (100 MHz), asynchronous
     - 300 ps, 300 ps
     - top_ring only

The ring domain is timed on both edges of ring_clk. With one edge, the
300 ps hold uncertainty asked for about eight delay cells on every ring
register input (design review record, DR-17). The registers that face the
ring outputs and the core domain stay on the rising edge, so the ports and
the crossings keep their timing cycle for cycle. Every hop between two ring
registers runs from one edge to the other, which gives its logic half a
period less the setup uncertainty and gives it 5 ns of hold margin. The
register groups are listed below.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Registers
   * - Ring input capture
     - falling
     - valid_early, data_early
   * - Beat pipeline, output and handshake state
     - rising
     - in_*, expect_data, mid_*, ring_out_*, replace, read_data,
       read_addr, read_done, state, access_req
   * - Copies read by the node's logic
     - falling
     - one *_fall copy of each rising register that the logic reads,
       of the two synchronizer outputs and of the ring reset
   * - Request fields
     - rising, clock gated
     - access_write and access_addr (enable take_write or take_read),
       access_wdata (enable take_write)
   * - Synchronizers
     - rising
     - u_ack_sync, u_ready_sync, u_ring_sync

The ring inputs are taken on the falling edge, so 500 ps of the half
period remain inside the block for the input path, less the 300 ps setup
uncertainty. Same-edge hold checks remain at the second stage of each of
the three synchronizers and at the ring outputs, whose minimum output delay
is 0 ps. A scan hop of chain 15 between two flops of one edge also keeps a
same-edge check, so the chain's order decides how many delay cells the
shift mode needs.

5.2 Modes
---------

The two modes are given below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - scan_en = 0, test_mode = 0
     - core_clk 960 MHz, ring_clk 100 MHz
   * - shift
     - scan_en = 1, test_mode = 1
     - core_clk and ring_clk at 100 MHz

5.3 Resets
----------

core_rst_n and ring_rst_n are active low and asynchronous at the top ports.
Each is synchronized in top_reset and used as a synchronous reset, because
no ASAP7 scan flip-flop has an asynchronous reset. The core reset is
pipelined to each partition, which receives it as a synchronous input on its
own core_rst_n pin. Every clock gate is an ICG with its test enable on
test_mode, and its wrapper holds the gate open while the local reset is
asserted, so a synchronous reset reaches every gated register. The two
gates of the ring request fields are the exception. Their registers have
no reset, and the gates are not opened by it. Every
synchronizer and clock gate sits behind a wrapper module.

The minimum core reset is 48 core_clk cycles (50 ns). It covers the
synchronizer and the pipelined distribution (under 8 cycles), the longest
pipeline that a reset must clear, and two ring_clk periods in which the ring
node samples the core's ready flag, so that every core reset cancels a
handshake in progress. The minimum ring reset is four ring_clk cycles, two
for the synchronizer and two for the node's registers.

5.4 Configuration crossing
--------------------------

The register file holds one copy of each register in the core_clk domain,
reset by core_rst_n. The ring node forwards each access through a
four-phase request and acknowledge handshake with two-stage synchronizers,
with address and data held stable while the request is up. The hold
registers have no reset, so that a ring reset cannot change them while the
core side may still sample them. The node drops a pending request when it
sees the core in reset, and after a core reset the core side takes a request
only after it has seen the request low, so a write can never be repeated
after a core reset.

6 Floorplan
===========

6.1 Row
-------

The die is 392 x 196 um, a 2:1 rectangle with its long edges north and
south. Five full-height partitions stand in one row, as listed below.

.. list-table::
   :header-rows: 1

   * - Partition
     - x (um)
     - y (um)
     - Size (um)
     - Orientation
   * - u_slice0
     - 0 to 62
     - 4 to 184
     - 62 x 180
     - R0
   * - u_slice1
     - 74 to 136
     - 4 to 184
     - 62 x 180
     - R0
   * - u_search
     - 148 to 244
     - 4 to 184
     - 96 x 180
     - R0
   * - u_slice2
     - 256 to 318
     - 4 to 184
     - 62 x 180
     - MY
   * - u_slice3
     - 330 to 392
     - 4 to 184
     - 62 x 180
     - MY

The widths add up to 4 x 62 + 96 + 4 x 12 = 392 um. Channels of 12 um
separate the partitions, a 12 um strip along the north edge holds the
report, ring and job logic, and a 4 um strip along the south edge holds the
FFT input buffers. Slices 2 and 3 are mirrored so that every slice's read
port faces the search partition.

The widths were first 72 um for a slice and 56 um for the search partition,
from the cell estimates at about 0.15 um2 a cell. The first synthesis and
placement gave a slice of about 2,400 um2 of cells and a search partition
of about 7,100 um2 (section 8 and the run records), so the search partition
would have been full at 56 um while a slice used under 40 % of 72 um. The
row was re-derived from those figures: at 62 um a slice has 5,542 um2 of
free area (48 % for 2,700 um2 after scan and repair), and at 96 um the
search partition has 14,276 um2 (about 52 % for 7,450 um2).

These outlines are the sign-off limits' goals on die area: a slice at most
11,160 um2 (62 x 180 um, the outline that 52 % utilization gives at the
frozen RTL), the search partition at most 17,280 um2 (96 x 180 um, 54 %,
with the two profile macros and the keep-out inside it) and the top at most
76,832 um2 (392 x 196 um, the 2:1 rectangle that holds the row with channels
of at most 12 um). Utilization is then met by the cells that the tree and
repairs add, never by a larger outline.

6.2 Keep-out
------------

The keep-out of the process and thermal monitor is 40 x 40 um, centred at
55 % of the width on the horizontal midline (x 195.6 to 235.6, y 78 to
118). With the re-derived row it lies inside the search partition, at x
47.6 to 87.6 and y 74 to 114 of the partition, 8.4 um from its east edge.
The search partition carries it as a placement and M1 to M4 routing
blockage, and closes M5 to its signal nets over it and 0.3 um around it,
between its M5 supply straps, so that no via lands at its edge. No top
channel meets it. Top nets pass over it on M6 and M7.

6.3 Slice
---------

In a slice the four banks stand in two columns against the west and east
edges, flush with the south edge, with a logic strip of 28.6 um between
them. Each bank's pin edge (M4, on the macro's
west side) faces the logic strip between the columns, so the west column is
mirrored. The east column, on the read-port side, leaves its north 12 um
free for the read port, coarse port and status pins. The FFT input enters at
the south of the logic strip, and the clock pin is on the north edge.

6.4 Search partition
--------------------

The search partition takes engines 0 to 3 on the north part of its west
edge and 4 to 7 on the north part of its east edge, above the keep-out, and sends its results
and takes its jobs on its north edge. The read ports, the crossbar halves
and the allocator stand at the north end of the row, more than 50 um north
of the keep-out, so the allocator loop stays in one cluster and the read data
does not pass the keep-out on M1 to M4.

6.5 Power grid and clock entry
------------------------------

Partitions route M1 to M5 and bring their supply pins out on M5. The top
routes M1 to M7, straps M6 and M7 over the whole die and joins the
partitions' M5 pins. core_clk enters at the north centre, and the top's tree
runs along the north strip to a clock pin at the north edge of each
partition. The report port stands west of the centre. The ring port, with
ring_clk and ring_rst_n, stands over slices 2 and 3 (x 262 to 356 um): the
ring domain's 300 ps hold uncertainty puts about eight delay cells on every
ring register input, some 2,100 cells, and at the centre these filled the
north strip over the search partition, where the job table, the report and
the allocator meet (design review record, DR-17).

6.6 Clock trees
---------------

Each partition builds its tree from its own clock pin with BUFx4, BUFx8 and
BUFx12f buffers, routed on M4 and M5. The tree reaches the registers after
about 270 ps at SS. Three rules are added to the stock tree.

1. The bank clock pins are left out of the tree and then hung on the tree
   net whose arrival lies closest to 100 ps ahead of the registers' mean.
   The 50 ps input hold of a bank is then met by the early clock, and the
   bank's 218 ps clock-to-output still covers the hold of the registers that
   take its read data.
2. A clock gate whose registers arrive more than 10 ps after the ungated
   registers is moved up the tree by that difference, onto the nearest
   ungated net within 40 um that corrects at least half of it.
3. The scan enable and test mode nets, which case analysis hides from
   repair, are buffered as trees before the clock tree is built.

The slice and the top repair hold with a 15 ps margin, which covers the few
picoseconds that flat timing reads worse than a partition's own run. The
search partition repairs hold with a 5 ps margin, both before routing and in
its ECO rounds. The ECO revision's repair rounds repair hold up to the base
top's final hold slack less 1 ps, and at most 15 ps: a base path that the
base's threshold swap left below 15 ps, and that sign-off passes, then gets
no new buffer, while a path that the revision's own cells or wires move
below the base's slack is mended. The HB delay cells are allowed for hold repair alone. The
top's tree treats each partition's clock pin as a sink with the insertion
delay that the partition's timing view gives, so the top's registers are
balanced against the partitions' registers and not against their pins.

7 Budgets
=========

7.1 Ports
---------

Port budgets are taken from the mean clock arrival at the port registers.
The FFT inputs have 420 ps outside the block, the report port 520 ps and the
ring ports 4.5 ns of the 10 ns ring period. Every partition port is
registered next to its pin, so a top path between partitions is one
register-to-register hop of at most about 250 um.

7.2 Other budgets
-----------------

The remaining budgets are listed below.

.. list-table::
   :header-rows: 1

   * - Budget
     - Split
   * - Static IR drop, 3 % per rail
     - 1.5 % in each partition, 1.5 % in the top
   * - Macro power
     - 3.5 mW per fakeram_256x128, 2.0 mW per fakeram_256x64
   * - Utilization
     - 52 % in a slice, 54 % in the search partition
   * - SRAM hold
     - 50 ps at every corner on every macro input, met by clocking each
       macro ahead of the registers that drive it
   * - Top channels
     - at most 12 um wide
   * - Threshold voltage
     - LVT base library, SLVT at most 28 % of cells at every level

Utilization is the standard-cell area over the core area less macros and
blockages. A slice core of 62 x 180 um holds 5,618 um2 of macros, 50 %
before any cell, so the sign-off tool's utilisation_pct, which counts
macros, reads higher than this figure (about 76 % at 52 %).

8 Choice of b
=============

The 114,000-cell size counts placed cells, which include the clock tree,
repair buffers and hold buffers that a synthesized netlist lacks. b is
therefore chosen from the search partition's synthesized counts at b = 1 and
b = 2, each scaled by the placed-to-synthesized ratio of the b = 1
placement, and the value whose scaled count is nearer 24,000 is kept. The
counts and the choice are recorded in the run records.

9 ECO revision
==============

9.1 Starvation priority
-----------------------

The ECO revision gives an engine that has lost three consecutive
arbitrations at a bank priority there over the round-robin choice. Each
engine counts its consecutive losses in a 2-bit counter. In the cycle after
a cycle in which any engine was starved, the requests of every engine that
was not starved are masked ahead of all 16 arbiters, and the starved engines
arbitrate among themselves in the usual round-robin order. A priority tier
inside each arbiter would cost about 250 cells, and the mask costs about
100 gates and 16 flip-flops (section 9.4).

The rules are listed below. Cycle t is a cycle of the allocator loop, in
which each engine has at most one request, to the bank of its current tone.
The count and the mask are registers.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - Loss
     - The engine's mask was set in cycle t, it had a request, and another
       engine was granted at its bank.
   * - Count
     - Consecutive losses, saturating at 3. A grant clears it. It is held in
       a cycle in which the engine has no request or its request is masked,
       by a capture or by priority.
   * - Starved in cycle t
     - The engine loses in cycle t and its count at the start of t is 2 or
       3, so this is its third or later consecutive loss. A count of 3 that
       is only held makes no engine starved.
   * - Mask of cycle t + 1
     - enable_next AND (starved in t OR no engine starved in t). enable_next
       is the base revision's capture term, set when the engine's slice is
       not in capture in cycle t + 1.
   * - Priority cycle
     - A cycle that follows a cycle in which at least one engine was
       starved. Only the engines starved in that cycle have their requests
       enabled, at every bank, unless their slice enters capture.
   * - Bank with no starved request
     - Grants nothing in a priority cycle. Its requesters are held and keep
       their counts.
   * - Two or more starved engines at one bank
     - The bank's round-robin pointer chooses among them. The others lose,
       stay starved, and are granted in the following priority cycles, one a
       cycle.
   * - Starved engine whose slice enters capture in t + 1
     - Cycle t + 1 is still a priority cycle. The engine is masked by the
       capture and the others by priority, so a cycle with no request at all
       can occur. It keeps its count of 3.
   * - Count of 3 whose slice leaves capture
     - The engine is not starved in its first cycle back and requests in
       round robin. It becomes starved only if it loses there, which is its
       fourth loss.

The count and the mask of cycle t + 1 are formed in cycle t, and the mask is
held in the engine's existing mask register, so the arbiters' inputs are the
same as in the base revision.

The rule replaces a first form that took an engine as starved when its next
count was 3 and its slice was not entering capture (section 9.4). The two
forms give the same grants in every cycle unless a slice captures, because
without captures a count of 3 is never held through a masked cycle, so a
next count of 3 always comes from a third or later loss.
They differ in the last two rows of the table. In the first form a starved
engine whose slice entered capture set no priority, and a count of 3 was
starved again in the first cycle after its capture.

9.2 Cost and bound on waiting
-----------------------------

A masked engine never counts a loss, and only an engine whose mask is set
can be starved. In a priority cycle only the engines starved in the cycle
before have their masks set, so every engine starved in a priority cycle was
also starved in the cycle before, and the set of starved engines only
shrinks during a run of priority cycles. In each priority cycle every bank
that holds an enabled starved request grants one of them, and that engine
leaves the set. An engine whose slice enters capture leaves it too, with its
count of 3. A run of priority cycles that follows a cycle with n starved
engines therefore lasts at most n cycles, and so at most eight. An engine
whose slice leaves capture during a run is held until the run ends, because
it was not starved in the cycle before.

The wait of an engine is counted in cycles with a request and no grant,
from its last grant. Cycles in which its own slice is in capture are not
counted, and the wait starts again after them, because each such capture
can add a run. A run ends with a cycle in which no engine is starved, after
which every engine arbitrates in round robin. An engine that keeps
requesting is starved at the latest by its third loss outside the runs, and
it is held by at most one run before each of those losses. Each run that
holds it lasts at most seven cycles, since its starved set holds only other
engines. In its own run it is granted after at most seven further
losses, so its wait is at most 3 x 7 + 3 + 7 = 31 cycles. When no slice
captures during the wait, every engine leaves a run by a grant, with a count
of 0, and needs three losses to be starved again. The three runs before the
engine's own run then hold disjoint sets of other engines, at most seven
cycles in all, and its own run excludes the engines of the last two of
them. The wait is then at most 7 + 3 + 7 = 17 cycles. No engine can starve
through the mask.

The price is that a priority cycle stalls every engine that was not
starved, also engines that have no conflict at other banks. With the
default job order no two requests meet on a bank, no engine ever loses, and
the ECO revision's ports are identical to the base revision's. With
job_order 1 the four engines of one group share two banks of one slice.
Their round-robin arbiters already grant every engine after at most three
losses, so priority never shortens a search. It acts when an engine wraps
from the last tone of a sweep to the first and finds the other engines of
its group at that bank, and each such priority cycle holds the other
engines for one cycle. Over the range scan of section 9.3 the ECO revision
is never faster than the base and at most 120 cycles slower.

9.3 Worst-case report time
--------------------------

The report time is counted from the last beat of the NDP on the last antenna
to the last report taken, with report_ready held high, at b = 1. It is the
streaming time of the model's allocator (the bank_allocator class of the
reference model, built with NDPS_ECO for this revision) plus the 704 cycles
that section 4.2 allows outside streaming, less the model's 8 cycles of
dispatch stagger, which those 704 cycles already hold. The ranges scanned
are the four starting phases of TONE_FIRST with every range of 40 to 1,024
tones, with no capture. The figures are given below. They are those of the
first form as well, since the forms differ only at captures.

.. list-table::
   :header-rows: 1

   * - Job order
     - Tone range
     - Base streaming
     - ECO streaming
     - ECO report time
   * - 0
     - every range
     - equal
     - equal
     - 32,768 at the default range
   * - 1
     - 524 to 500 (default)
     - 64,244
     - 64,244
     - 64,940 (67.65 us)
   * - 1
     - worst of the scan (1, 1,023 tones)
     - 65,529
     - 65,649
     - 66,345 (69.11 us)

The worst-case report time of the ECO revision is therefore 66,345 core
cycles (69.11 us at 960 MHz), against 66,225 for the base revision. The
bench's priority run measures a job_order 1 search at the default range
against that range's figure of 64,940 cycles, as the run record of the ECO
revision's function checks gives.

9.4 Implementation
------------------

The ECO is a patch of top_alloc.sv, applied after netlist freeze to a copy
of the frozen RTL, and the base revision is rebuilt unchanged. The
flip-flops are the eight 2-bit loss counters. The patch keeps three nets as
they are written (the base revision's next state of each mask register, the
starved flags and their OR), so that synthesis cannot merge the mask into
the base logic or chain the OR behind the grant, and the patched top is
mapped with the flow's speed script. Synthesized alone against the base
allocator, the patch adds 16 flip-flops and 104 gates (120 cells, make
eco-size). Copied into the routed top, where the base gates that form each
next state are reused, it adds 16 flip-flops and 97 gates, with three or
four gates between the grant and the mask register. Without the kept nets
it added 39 gates alone and 101 gates in the copy, seven after the grant.

The grant reaches the starvation test through one gate, and the capture term
enters only at the mask register. The new logic after the arbiters is thus
the starved gate of each engine, the OR of the eight engines and the input
gate of the mask register (u_alloc.engine_enable). In the first form the
grant passed through the next count into each engine's starved flag, which
also took enable_next, itself a function of the grant through the job
start. The flags then passed through the OR of the eight engines into the
mask register. That path is about seven gates after the arbiters, on a loop whose slack in the
base layout was about 90 to 110 ps at the slow corner against the 150 ps that
the ECO needs. The base layout now keeps that margin: after the top's last
ECO round, every LVT cell of a loop path under 155 ps takes its SLVT twin,
with no cell moved and no wire changed (closure record, sixth round,
section 2). Laid out on the routed top, the first form missed setup into
the mask registers, by 184.7 ps on the ECO stage's placement estimates and
by 1,759.8 ps in sign-off (ECO layout record). It cost 68 gates and 16
flip-flops (84 cells).

A form that took priority from registered state alone (a count register of
3 and a set mask) met timing but made job_order 1 searches about 50 %
slower, with a worst-case report time of 99,030 cycles (run record of the
ECO revision's function checks). An engine reaches a count of 3 in the cycle
in which round robin grants it anyway, so the cycle after became a priority
cycle in which only that engine, already granted, could request. The
present rule keeps the grant in the test and leaves the capture term out of
it.

The ECO is applied to the routed top database with the clock tree frozen,
and its 16 new flip-flops join existing clock leaf nets and scan chains.
