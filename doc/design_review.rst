=================================
Gardena-NDPS design review record
=================================

The plan was reviewed against the requirements by working concrete cases
through it. Every finding below has a failing case, and the plan and the
interface specification were changed for each. The table gives the
severity, the case, the fix and the testbench run or flow run that covers
it. Bench runs are named by their +test argument.

1 Findings
==========

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - report_ready is held low during a search. Streaming ends, the next
       NDP is captured and reloads the job table, and its sweeps overwrite
       the profiles of jobs not yet reported, which then leave unflagged as
       the old NDP's reports.
     - A job-table entry is freed only when its report is taken. A search
       starts only when every slice has finished and the table is empty,
       and slices hold their finished state until then.
     - backpressure
   * - DR-02
     - high
     - A core reset released in symbol 0 lets a capture begin at tone 600,
       so most tones keep old sums. Two missing beats put a read and a
       write on one bank in one cycle.
     - A capture begins only with (symbol 0, tone 0), and each beat must be
       the exact successor of the one before. Any other beat sets the
       sticky order error and ends the capture.
     - capture
   * - DR-03
     - high
     - An FFT that delivers DC first steps from tone 1023 to 0 under the
       old numbering, which the ascending check flags on every NDP. A write
       one or two cycles after the read lets a tone jump collide.
     - The tone index is the FFT bin in natural order, each symbol is
       ascending from 0 to 1023, and the write follows the read by exactly
       two cycles. The sweep counts upward modulo 1,024 from 524 to 500.
     - idle
   * - DR-04
     - high
     - A core reset alone left a ring-side register copy and a core-side
       shadow apart. Two writes within the handshake round trip, or during
       a core reset, lost the second with no sign to firmware.
     - One copy of each register, in core_clk, reset by core_rst_n. A
       four-phase handshake, posted writes, split reads, and an accepted
       bit that is clear on every refused frame.
     - resets
   * - DR-05
     - medium
     - The capture state sits behind a clock gate enabled by fft_valid. A
       core reset in mid-capture with no beats leaves it capturing, and the
       allocator never reads that slice again.
     - The clock-gate wrapper holds the gate open while its reset is
       asserted. The minimum reset length counts from the arrival of the
       pipelined reset at the last register.
     - gated
   * - DR-06
     - medium
     - Fraction 1/2, peak 1,000, bin 5 at 500 and bin 6 at 600 returned bin
       5 where the requirement gives 6. An absent station reported bin 0.
     - Strictly greater than the fraction of the peak, compared exactly.
       No passing bin gives the no-path flag.
     - firstpath
   * - DR-07
     - medium
     - The odd group from 525 through DC to 499 holds 500 tones, not 501.
       An engine that counts 501 folds the next bin's first estimate into
       the current one and waits forever in its last sweep.
     - The tone pointer marks the last tone of each sweep (est_last). The
       engine closes a sweep on it and counts no tones.
     - workload, tones
   * - DR-08
     - high
     - A priority tier in each of the 16 arbiters needs about 250 cells
       against the ECO's 150, and adds about 180 ps to the loop.
     - The ECO logic is sized on the base netlist before the RTL is frozen.
       The masking form (about 60 gates and 16 flip-flops) is planned, and
       the loop keeps 150 ps of slack.
     - ECO trial synthesis, placed loop slack
   * - DR-09
     - high
     - A synthesized count at b = 1 lacks tree, repair and hold cells, so
       it reads far under the placed estimate and b = 2 looks nearer. At
       b = 2 the search partition would be near 90 % full.
     - b is chosen from synthesized counts scaled by the placed-to-
       synthesized ratio of the b = 1 placement. SRAM hold is met by
       clocking each macro early, not by hold buffers.
     - synthesis and placement records
   * - DR-10
     - medium
     - A slice core holds 43 % macros before any cell, so a utilization
       figure that counts macros reads about 73 % at the plan's 52 %.
     - Utilization is standard-cell area over core area less macros and
       blockages. The project's floorplan check measures that figure.
     - floorplan check
   * - DR-11
     - medium
     - The widths summed to 394 um in a 392 um die, and slice 2's read port
       at mid-height faced the keep-out with almost no legal M4.
     - The search partition is 56 um wide, so the row closes at 392 um. The
       banks stand flush with the south edge, and the read ports pass at
       the north end, more than 50 um north of the keep-out.
     - floorplan check, top placement
   * - DR-12
     - high
     - Reports of NDP 1 wait for the MAC while all slices hold NDP 2. NDP 3
       then arrives. The plan neither ignored nor flagged it, and a search
       could start with NDP 2's coarse delays and NDP 3's tones.
     - A finished slice rejects a new NDP and follows its beats. No search
       starts while any slice follows one, so all four antennas decide
       alike. The next search's reports carry the lost flag, and
       LOST_COUNT counts the loss.
     - backpressure, startrace
   * - DR-13
     - high
     - The receiver aborts NDP 2 after symbol 1. The slices stay in
       capture, no read is granted, and 16 reports of the running search
       wait for an NDP that may never come. NDP 3's first beat then has no
       defined meaning.
     - A (symbol 0, tone 0) beat abandons an unfinished capture and starts
       a new one with its own order error clear, and the abandoned NDP is
       counted as lost. A capture with no beat for TIMEOUT x 64 cycles ends
       with the order error set.
     - capture
   * - DR-14
     - high
     - A core reset clears the acknowledge before the ring side samples it.
       The ring domain keeps its request high, and after the reset the core
       takes it as new and writes the old value again. The outcome depended
       on clock phase.
     - The ring node drops a pending request when it sees the core in
       reset, and the core takes a request only after it has seen the
       request low. The minimum core reset covers two ring_clk periods.
     - resets
   * - DR-15
     - medium
     - A capture starting 20,000 cycles into a search finds 16 reports of
       rounds 0 and 1 already taken without the overrun flag that the plan
       put on every report of that search.
     - The overrun flag is set per job, when a capture starts on the job's
       antenna before its last read has left the bank, reads in flight
       included. Reports of completed jobs stay valid and unflagged.
     - overrun

   * - DR-16
     - high
     - The first synthesis gave the search partition about 7,100 um2 of
       cells, more than the free area of a 56 um partition, while a slice
       needed under 40 % of 72 um. The search partition could not be
       placed.
     - The row was re-derived from the first synthesis and placement:
       slices 62 um and the search partition 96 um wide, so the row still
       closes at 392 um. The keep-out now lies inside the search
       partition, 8.4 um from its east edge, and no channel meets it.
     - placement record, floorplan check

   * - DR-17
     - high
     - The top's first global route overflowed 29,621 times, 19,608 of
       them on M6, in a band over the north part of the search partition.
       The first reading was that every partition interface sits at the
       north end of the row. A two-iteration probe of the routes on the
       same databases showed the placed top routing with about 1,200
       overflows and the top after its clock tree with 43,374. Between the
       two, hold repair had put some 2,100 delay cells into the north strip
       over the search partition: the ring domain's 300 ps hold
       uncertainty needs about eight of them on every ring register input,
       and the ring pins stood at the north centre. The cells pushed the
       job table, report and allocator logic apart, and their wires spread
       over the search partition on M6.
     - The ring port, its clock and its reset move over slices 2 and 3, where
       the north strip is free. The same probe then gave 1,636 overflows,
       none vertical. The slices' pin plan is unchanged.
     - routing record, section 3

   * - DR-18
     - high
     - Report-driven RTL change under the freeze. After the move of
       DR-17, the routed top still carried about 1,500 HB4 cells on ring
       register inputs and ports (908 on functional hops, 407 on scan
       hops, 169 on the ring input registers), and the M4 errors sat
       around them. Every ring hop launched and captured on the rising
       edge, so the 300 ps hold uncertainty asked for about 280 ps of data
       delay on each.
     - The ring node is timed on both edges (specification, section 5.1).
       Each rising register that the node reads has a falling-edge copy,
       the inputs are taken on the falling edge, and the request fields
       are clock gated in place of their enable muxes. Ports and
       crossings keep their rising-edge registers, so the port traces are
       unchanged. On the synthesized top, ring endpoints short of hold at
       FF went from 129 to 20 (about 1,180 to 180 estimated delay cells).
       The scan hops depend on the order of chain 15.
     - ring hold record, port trace

   * - DR-19
     - high
     - Report-driven RTL change under the freeze. On the routed top of
       runs top-7 and top-8, 203 of the 362 endpoints that missed setup
       at SS ran from a crossbar engine's bank register
       (u_xbar.g_engine[e].bank) into its west or east data registers,
       at up to -471 ps. The one register drove the one-hot selects of
       both halves, whose AND-OR gates stand 120 um apart on either side
       of the search partition; its nets crossed the partition, where no
       buffer can stand, and the routed wires carried up to 69 fF.
     - The delay line's last stage is held once in each half
       (specification, section 4.3): bank_west drives the west half's
       select and bank_east the east half's, whose top bit also gives the
       final select its half. The return latency is unchanged, and the
       port traces of the ten comparison runs are identical to the frozen
       RTL's. On the global route of the same floorplan and flow, setup
       went from -427.2 ps (top-5m) to -71.2 ps (top-10), with no
       crossbar path among the 20 worst.
     - top bench (14 of 14 runs), port trace, closure record

   * - DR-20
     - high
     - Four antennas out of step. The last report of a search is taken,
       and antenna 0's (symbol 0, tone 0) beat arrives 13 to 15 edges
       later, antennas 1 to 3 eight edges after it. The top decided the
       next start on status that did not yet show the beat, antenna 0
       rejected the NDP before the release reached it, and antennas 1 to 3
       captured it after the release. Antenna 0 then dropped its follow,
       and the search after mixed two NDPs across the antennas.
     - A start beat at a finished slice that follows nothing is held for
       two cycles, as long as a release can still be on its way, with its
       beats going on into the despread pipeline (specification, section
       3.4). A release in that time confirms the capture, and otherwise
       the held beats are cancelled before any bank write and the NDP is
       rejected. The slice flags the start beat from its pins a cycle
       before its tracking status, so that the top starts no search after
       it. The port traces of the ten comparison runs are identical to the
       frozen RTL's.
     - startrace, port trace

2 Open items
============

The runs that cover each finding are listed in the run records together
with their results. The weaknesses below were found by reasoning and are
not yet closed.

* The ECO's masking form stalls every engine that is not starved while
  any engine is starved, also on other banks. The first estimate had the
  antenna order slowed from about 68,500 to about 131,000 cycles; the
  reference model's scan of every range gives a worst-case report time of
  66,345 cycles against 66,225 for the base, in the committed form and in
  the third-loss form alike (specification, section 9.3). The default
  order is unaffected.
* The floorplan stage runs no tie fan-out repair, so one tie-low cell in
  the search partition drives 65 loads across it (4.3 ns of slew at SS in
  the sign-off run).
* The scan enable and test mode trees are buffered once, on placement
  estimates, before the clock tree; every later repair sees them held
  constant by case analysis. After routing their slew is about twice the
  320 ps limit at the far SE pins of both partitions.
* Stacked banks abut, so a bank pin at the bottom edge of the upper bank
  sits too close to the lower bank's M4 obstruction (two router
  violations in the slice), and the FFT pins crowd 1.8 um of the slice's
  south edge against its supply straps (the slice's M5 short and DRC
  errors).
* The allocator loop keeps 114.4 ps of slack after the top's placement in
  its latest build, under the 150 ps that the plan asks.
