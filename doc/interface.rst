=====================================
Gardena-NDPS interface specification
=====================================

The NDP separator (ndps_top) takes the FFT output of four receive chains
during the four LTF symbols of a trigger-based ranging NDP, separates up to
eight stations and sends one 64-bit report for every station and antenna to
the MAC. This document specifies what is seen at the ports of ndps_top and
at its registers, fully enough to verify the block from it. Section 9 gives
the ports of the two hardened partitions for integration inside the top.

1 Ports
=======

The top-level ports are listed below. Every input is sampled and every
output is launched on the rising edge of its clock, except ring_in_valid and
ring_in_data, which are sampled on the falling edge of ring_clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     - (clock)
     - Core clock, 960 MHz
   * - core_rst_n
     - in
     - 1
     - (asynchronous)
     - Core reset, active low
   * - ring_clk
     - in
     - 1
     - (clock)
     - Ring clock, 100 MHz, asynchronous to core_clk
   * - ring_rst_n
     - in
     - 1
     - (asynchronous)
     - Ring reset, active low
   * - fft{a}_valid
     - in
     - 1
     - core_clk
     - Beat valid of antenna a (a = 0 to 3)
   * - fft{a}_i, fft{a}_q
     - in
     - 12 each
     - core_clk
     - In-phase and quadrature sample, two's complement
   * - fft{a}_tone
     - in
     - 10
     - core_clk
     - FFT bin of the beat
   * - fft{a}_symbol
     - in
     - 2
     - core_clk
     - LTF symbol of the beat (0 to 3)
   * - report_valid
     - out
     - 1
     - core_clk
     - Report valid
   * - report_data
     - out
     - 64
     - core_clk
     - Report word (section 4)
   * - report_ready
     - in
     - 1
     - core_clk
     - The MAC takes the report
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - Ring beat valid from the previous node
   * - ring_in_data
     - in
     - 16
     - ring_clk
     - Ring beat from the previous node
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - Ring beat valid to the next node
   * - ring_out_data
     - out
     - 16
     - ring_clk
     - Ring beat to the next node
   * - scan_en
     - in
     - 1
     - (static in func)
     - Scan shift enable
   * - test_mode
     - in
     - 1
     - (static)
     - Test mode, opens every clock gate
   * - scan_in, scan_out
     - in, out
     - 16 each
     - core_clk, ring_clk
     - Scan chains (chain 15 is on ring_clk)

In functional mode scan_en and test_mode must be held low. Scan chains are
described in the integration notes.

2 FFT stream
============

2.1 Beats
---------

Each antenna delivers a valid-only stream with no back-pressure. A beat is
a cycle with fft{a}_valid high, and it carries one tone of one LTF symbol.
Any number of idle cycles may lie between beats, and the four antennas need
not be aligned to each other.

The tone index t is the FFT bin in natural order. Tone 0 is DC, tones 1 to
511 are the positive frequencies and tones 512 to 1023 the negative ones.
The signed frequency index of tone t is k(t) = t for t < 512 and
k(t) = t - 1024 otherwise. Each LTF symbol delivers all 1,024 tones in
ascending order, and the symbols come in order 0 to 3, so an NDP is exactly
4,096 beats from (symbol 0, tone 0) to (symbol 3, tone 1023).

2.2 Capture and order check
---------------------------

Each antenna has its own capture state, which is one of idle, capture and
finished. After reset it is idle.

* In idle, every beat is ignored until a (symbol 0, tone 0) beat arrives.
  That beat starts a capture, which clears the antenna's order error.
* In capture, every beat must be the successor of the one before it (the
  next tone, or tone 0 of the next symbol after tone 1023). The beat
  (symbol 3, tone 1023) completes the capture.
* A beat in capture that is not the successor ends the capture with the
  order error set. A missing, repeated or skipped beat does so.
* A (symbol 0, tone 0) beat in capture that is not the successor abandons
  the unfinished capture and starts a new one in its place, with its order
  error clear. The abandoned NDP is counted as lost (section 2.4).
* A capture that receives no beat for TIMEOUT x 64 cycles ends with the
  order error set. TIMEOUT = 0 disables the timeout. The wait is compared
  with TIMEOUT at every multiple of 64 cycles, so a TIMEOUT written below
  the wait already elapsed ends the capture at the next such multiple.
* A capture that has ended, completed or not, computes the coarse delays of
  its eight users (section 3.3) and the antenna becomes finished. While its
  coarse delays are computed, the antenna rejects a new NDP as a finished
  antenna does, and STATUS shows it capturing.

A finished antenna keeps its data until the next search starts on it. An
NDP ended by an order error or a time-out is still searched, and every
report of that search carries the order error flag. The arrival, bin and
peak fields of such reports are undefined, because tones that the capture
did not reach keep older data.

2.3 NDP that arrives while an antenna is finished
-------------------------------------------------

A (symbol 0, tone 0) beat that reaches a finished antenna is not captured,
and the NDP is counted as lost. The antenna follows the rejected NDP's beats
with the same order check until it completes, breaks order or times out. A
followed NDP that breaks order or times out leaves the antenna's order error
unchanged. While any antenna follows a rejected NDP, no search starts. The
next search therefore either starts before the first beat of that NDP on
every antenna or after its last beat on every antenna, and all four antennas
make the same decision for one NDP. A (symbol 0, tone 0) beat that arrives
while a rejected NDP is followed starts following a new rejected NDP and
counts as a second lost NDP.

2.4 Lost NDPs
-------------

An NDP is lost on an antenna when its capture there is abandoned (section
2.2) or rejected (section 2.3). Each such event adds one to LOST_COUNT, so an
NDP that is rejected on all four antennas adds four. Every report of the
first search that starts after a loss carries the lost flag.

3 Processing
============

3.1 Despreading
---------------

Each antenna despreads its four LTF symbols into four code estimates per
tone. The LTF sign of tone t is

* s(t) = 0 where \|k(t)\| < 3 or \|k(t)\| > 500,
* otherwise s(t) = -1 where the number of ones in (t AND 0x2D3) is odd, and
  s(t) = +1 where it is even.

The cover matrix P gives the sign of symbol n in code c, as shown below.

.. list-table::
   :header-rows: 1

   * - Code c
     - Symbol 0
     - Symbol 1
     - Symbol 2
     - Symbol 3
   * - 0
     - +1
     - -1
     - +1
     - +1
   * - 1
     - +1
     - +1
     - -1
     - +1
   * - 2
     - +1
     - +1
     - +1
     - -1
   * - 3
     - -1
     - +1
     - +1
     - +1

With x_n(t) the sample of symbol n and tone t, the estimate of code c at
tone t is E_c(t) = sum over n of P[c][n] s(t) x_n(t), computed separately on
I and Q as 16-bit two's complement without rounding or saturation. User u
is the pair of code c = u / 2 and tone group g = u mod 2. Its estimate on
antenna a is E_c(t) for the tones with t mod 2 = g.

3.2 Coarse correlation
----------------------

For each user u, the antenna accumulates during symbol 3

  S_u = sum over t = 2 to 1023 with t mod 2 = g of e(t) conj(e(t - 2)),

where e(t) is E_c(t) with I and Q each rounded to a 10-bit value as
min((E + 8) >>> 4, 511), the shift being arithmetic (towards minus
infinity). Rounding rather than truncation keeps a weak station's coarse
delay unbiased. The complex product has real part
e_I p_I + e_Q p_Q and imaginary part e_Q p_I - e_I p_Q, where e = e(t) and
p = e(t - 2). The sums are exact in 32-bit two's complement. Beats that a
capture did not receive before it ended contribute nothing.

3.3 Coarse delay
----------------

The angle of S_u is found by a vectoring CORDIC on 34-bit two's complement
values x and y and a 16-bit angle z (65,536 units to a turn).

1. With x0 = Re S_u and y0 = Im S_u: if x0 < 0, then x = -x0, y = -y0 and
   z = 32768; otherwise x = x0, y = y0 and z = 0.
2. For i = 0 to 13: if y >= 0, then x' = x + (y >>> i),
   y' = y - (x >>> i) and z' = z + A[i]; otherwise x' = x - (y >>> i),
   y' = y + (x >>> i) and z' = z - A[i]. The shifts are arithmetic (towards
   minus infinity), and z wraps modulo 65,536.
3. The coarse delay is D_u = ((65536 - z + 32) mod 65536) >> 6, a 10-bit
   number in half samples (6.25 ns), modulo 512 samples.

The table A[i] = round(65536 atan(2^-i) / 2 pi) holds 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3 and 1.

3.4 Fine search
---------------

Each job is one user u on one antenna a, with coarse delay D = D_u of that
antenna. Its 16 delay bins j = 0 to 15 lie at d_j = (D - 8 + j) mod 1024
half samples.

The sweep covers the tones of group g from TONE_FIRST upward modulo 1,024,
through DC, to TONE_LAST. Its first tone is TONE_FIRST, or TONE_FIRST + 1
where the parity of TONE_FIRST differs from g. A tone t is in the sweep when
(t - TONE_FIRST) mod 1024 <= (TONE_LAST - TONE_FIRST) mod 1024. The range
must hold at least 40 tones, because a sweep's bin powers wait up to 16
cycles for their profile write; a shorter range gives undefined reports. With the reset values (524 and 500, frequency
index -500 to +500) group 0 has 501 tones and group 1 has 500.

For tone t and bin j, the twiddle phase is p = (k(t) d_j) mod 2048 and its
table index is q = p >> 3. With i = q mod 64 and the quadrant h = q >> 6,
the table T[i] = round(511 sin(2 pi (i + 0.5) / 256)) gives s = T[i] and
c = T[63 - i], and the twiddle (w_r, w_i) is (c, s) for h = 0, (-s, c) for
h = 1, (-c, -s) for h = 2 and (s, -c) for h = 3. The table is listed below,
eight entries a row.

.. code-block:: text

     6  19  31  44  56  69  81  94
   106 118 130 142 154 166 178 190
   201 213 224 235 246 257 268 279
   289 299 309 319 329 338 348 357
   366 374 383 391 399 407 414 421
   428 435 441 448 454 459 465 470
   474 479 483 487 491 494 497 500
   502 505 506 508 509 510 511 511

The bin sum is the complex sum over the sweep of E_c(t) (w_r + j w_i), with
real part e_I w_r - e_Q w_i and imaginary part e_I w_i + e_Q w_r, exact in
36-bit two's complement. With a_r = (A_r + 32768) >>> 16 and
a_i = (A_i + 32768) >>> 16, where A_r and A_i are the real and imaginary
sums and the shifts are arithmetic, the bin power is P_j = a_r^2 + a_i^2.

3.5 First path
--------------

The peak is M = max over j of P_j. With the programmed fraction
F = FRACTION[8:0], the first path is the smallest j for which
256 P_j > F M, compared exactly. When no bin passes, which is always the case
for M = 0 or F >= 256, the report carries the no-path flag. The arrival time
is d_j of the first path, in half samples.

The no-path flag marks a job whose bins are all zero. With receiver noise an
absent station still gives a small peak and a path, so the MAC judges a
station's presence from the peak field.

4 Reports
=========

4.1 Report word
---------------

Every search produces exactly 32 reports, one for each user and antenna,
whether a station was present or not. The fields of report_data are listed
below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - user
     - u = 2c + g
   * - 4:3
     - antenna
     - a
   * - 14:5
     - arrival
     - d_j of the first path in half samples, 0 with no path
   * - 18:15
     - bin
     - j of the first path, 0 with no path
   * - 58:19
     - peak
     - M, the peak bin power
   * - 59
     - order_error
     - An antenna's capture of this NDP ended by an order error or time-out
   * - 60
     - overrun
     - A capture started before this job's last read left the bank
   * - 61
     - no_path
     - No bin exceeds the fraction of the peak
   * - 62
     - lost
     - An NDP was lost before this search started (section 2.4)
   * - 63
     - parity
     - Search parity, 0 for the first search after a core reset

The order_error flag is set on all 32 reports of the search. The parity bit
has one value for all reports of one search and toggles from one search to
the next.

4.2 Handshake and order
-----------------------

report_data is stable while report_valid is high and report_ready is low,
and a report is taken in a cycle with both high. report_valid, once high,
stays high until the report is taken. report_ready may be held low for any
time. The order in which the 32 reports of one search leave is free, and all
of them leave before any report of the next search. A search starts only
when every antenna is finished, no antenna follows a rejected NDP and every
report of the previous search has been taken, so back-pressure delays the
next search and never loses a report. A search starts within 15 core_clk
cycles after these conditions hold. An antenna becomes finished about 130
core_clk cycles after its capture ends, when its coarse delays have been
computed, and the start of the search makes it idle again (section 4.3).

4.3 Overrun
-----------

An antenna that is released by the start of a search is idle and can start
a capture at once. A job's reports carry the overrun flag when a capture
starts on its antenna before the last read of that job has left the bank,
reads in flight included. The values of such a report are undefined. Reports
of jobs whose reads were complete stay valid and carry no overrun flag.
While an antenna captures, no search read is made on it.

4.4 Search time
---------------

With the default job order and report_ready held high, the 32 reports of an
NDP have all been taken within 32,768 / b core cycles (b = BINS_PER_SWEEP)
for a sweep range of at most 501 tones in each group and with no capture
starting during the search. The time is counted from the last beat of that
NDP on the last antenna, or from the moment its search can otherwise start
(section 4.2) if that is later. Round r of the default order reads code r
for both groups on all four antennas, one job on each engine, so no two
reads meet on one bank.

A capture that starts during the search delays it by holding its antenna's
reads until the capture ends (section 4.3), which for a capture that stops
short is TIMEOUT x 64 cycles after its last beat and, with TIMEOUT = 0, the
next (symbol 0, tone 0) beat on that antenna.

With CONTROL.job_order = 1, round r reads all eight users of antenna r. Reads
then meet on the banks, a losing read retries in the next cycle, and the
search takes longer. The reports are the same in both orders.

5 Configuration ring
====================

5.1 Frames
----------

Configuration arrives on a daisy-chained ring of nodes clocked by ring_clk.
A frame is two consecutive beats, a header beat and a data beat. In a run of
consecutive valid beats the beats alternate header and data, and a valid
beat after an idle cycle is a header. A header that is not followed by a
data beat is an incomplete frame, which is passed on unchanged and not acted
on. The header fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:12
     - hop
     - Nodes still to pass before the frame's node
   * - 11:10
     - op
     - 0 write, 1 read request, 2 read fetch, 3 none
   * - 9
     - done
     - Set by the node that acted on the frame
   * - 8
     - accepted
     - Set with done when the node took the access
   * - 7:0
     - address
     - Register address

The node passes every beat on exactly three ring_clk cycles after it arrived
(ring_out_valid is ring_in_valid delayed by three cycles). A header with
done = 0 and op other than 3 is passed on with hop - 1 when hop is not zero,
and is acted on when hop is zero. Frames with done = 1 or op = 3 pass
unchanged. A node that acts sets done and sets or clears accepted.

5.2 Accesses
------------

Writes are posted. A write frame that is accepted writes its data beat to the
register once, some time after the frame has passed. A read is split into a
request frame and a later fetch frame to the same address. The request frame
is accepted when the node starts the read. The fetch frame is accepted when
that read has completed, and its data beat is then replaced by the register
value. A fetch with no completed read of its address, or while the read is
still in progress, is passed on with accepted clear and its data beat
unchanged. A completed read can be fetched any number of times until the next
accepted read request.

The node forwards each access to the register file through a handshake. From
an accepted access until the handshake has completed, which takes up to ten
ring_clk cycles, the node is busy. A fetch is answered by the node alone
and does not make it busy. A frame that finds the node busy or the core in
reset is passed on with accepted clear, has no effect, and firmware retries
it. Two frames to one node in consecutive frame slots, the first an
accepted read request or write, therefore have the second refused.

6 Registers
===========

Registers are 16 bits wide, in the core_clk domain, and reset by core_rst_n
alone. The map is given below. Addresses that are not listed read as 0 and
ignore writes, and writes to read-only registers are ignored; both are
accepted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E44
     - Block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] job_order: 0 code by round, 1 antenna by round
   * - 0x02
     - FRACTION
     - RW
     - 0x0080
     - [8:0] F, fraction F / 256 of the peak
   * - 0x03
     - TONE_FIRST
     - RW
     - 0x020C
     - [9:0] first tone of a sweep (524)
   * - 0x04
     - TONE_LAST
     - RW
     - 0x01F4
     - [9:0] last tone of a sweep (500)
   * - 0x05
     - TIMEOUT
     - RW
     - 0x0400
     - [15:0] capture time-out in units of 64 cycles, 0 off
   * - 0x06
     - STATUS
     - RO
     - 0x0000
     - [3:0] capture per antenna, [7:4] finished per antenna,
       [8] search active, from its start until its last report is taken,
       [12:9] order error per antenna,
       [13] a rejected NDP is followed, or for up to two cycles a start
       beat at a finished antenna waits for a search start
   * - 0x07
     - NDP_COUNT
     - RO
     - 0x0000
     - Searches started, modulo 65,536
   * - 0x08
     - LOST_COUNT
     - RO
     - 0x0000
     - NDPs lost, modulo 65,536
   * - 0x09
     - REPORT_COUNT
     - RO
     - 0x0000
     - Reports taken, modulo 65,536

Unused bits read as 0. CONTROL, FRACTION, TONE_FIRST and TONE_LAST are
sampled when a search starts and hold for that search, so a write during a
search takes effect with the next one. TIMEOUT acts at once.

7 Resets
========

Both resets are asynchronous at the ports, are synchronized inside the block
and act as synchronous resets on the registers behind them. Their effects are
listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - core_rst_n
     - 48 core_clk cycles (50 ns), with ring_clk running
     - Capture states, banks' validity, job table, engines, reports,
       registers to their reset values, counters, parity, the pending lost
       flag
     - The ring node and frames passing it
   * - ring_rst_n
     - 4 ring_clk cycles, ring_clk running
     - The ring node, its framing and its handshake state
     - Every register and the core state

From at most 4 core_clk cycles after core_rst_n falls until at most 16
core_clk cycles after it rises, the FFT inputs ignore beats and report_valid
is low. From the 16th core_clk cycle after core_rst_n rises the FFT inputs
take beats. Every frame addressed to the node is passed on with accepted
clear from at most 4 ring_clk cycles after core_rst_n falls until at most 4
ring_clk cycles after it rises, and is accepted from then on. The minimum
length lets the ring node see every core reset, so that it cancels a
request in progress (section 7, last paragraph).

From at most 3 ring_clk cycles after ring_rst_n falls until at most 4
ring_clk cycles after it rises, ring_out_valid is low and incoming beats are
dropped. The first valid beat after that is taken as a header. A frame that
arrives while the node is still waiting for the handshake to settle after a
reset is refused.

A core reset in the middle of a ring access cancels it. A write that was
accepted before the core reset either took effect before it, and is then
overwritten by the reset value, or not at all, so the register holds its
reset value after the reset in every clock phase. A read request that was
accepted before the core reset has no completed read to fetch. A ring reset
in the middle of an access leaves the access to complete or not on the core
side, and the registers keep their values.

8 Outcomes where requests meet
==============================

The outcome wherever two requests can meet on one address or resource is
listed below.

.. list-table::
   :header-rows: 1

   * - Place
     - Requests
     - Outcome
   * - Bank port of a slice
     - A despread access and a search read in one cycle
     - The despread access is served. The search read returns undefined
       data, and it can only occur in a capture that started during the
       search, whose job then carries the overrun flag.
   * - Bank arbiter (16)
     - Up to eight engines on one bank
     - Round robin. The winner is the first requesting engine after the
       previous winner, in ascending engine order modulo 8. After a core
       reset the previous winner is engine 7. A loser retries the same tone
       in the next cycle.
   * - Profile macros
     - Engine writes and first-path reads in one cycle
     - Internal to the search partition. Not visible at the ports beyond the
       search time.
   * - Report port
     - Results of several engines
     - Order free (section 4.2). Each job is reported once.
   * - Ring handshake
     - A frame while an access is in progress
     - The frame is refused with accepted clear.
   * - Ring and core reset
     - A frame during either reset
     - Dropped during a ring reset. Refused during a core reset.
   * - Register file
     - A ring write and a search start in one cycle
     - The search samples the old value.

9 Partition ports
=================

9.1 Antenna slice (ndps_slice)
------------------------------

Every slice port is registered next to its pin. The ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - core_clk, core_rst_n
     - in
     - 1 each
     - Clock and synchronous active-low reset from top_reset
   * - test_mode, scan_en
     - in
     - 1 each
     - Test controls
   * - scan_in, scan_out
     - in, out
     - 3 each
     - Scan chains
   * - fft_valid, fft_i, fft_q, fft_tone, fft_symbol
     - in
     - 1, 12, 12, 10, 2
     - FFT stream of one antenna
   * - rd_req_valid
     - in
     - 4
     - Read request, one bit a bank
   * - rd_req_addr
     - in
     - 4 x 8
     - Word address (tone[9:2]) for each bank
   * - rd_req_code
     - in
     - 4 x 2
     - Code field for each bank
   * - rd_data
     - out
     - 4 x 32
     - Read data for each bank, {Q, I}
   * - coarse_sel
     - in
     - 3
     - User whose coarse delay is read
   * - coarse_delay
     - out
     - 10
     - D_u of the selected user
   * - cfg_release
     - in
     - 1
     - One-cycle pulse: a search starts, a finished slice becomes idle
   * - cfg_timeout
     - in
     - 16
     - TIMEOUT
   * - status_active
     - out
     - 1
     - Capture in progress (also while its coarse delays are computed)
   * - status_finished
     - out
     - 1
     - Capture ended, coarse delays valid
   * - status_order_error
     - out
     - 1
     - The current or last capture ended by an order error or time-out
   * - status_tracking
     - out
     - 1
     - A rejected NDP is being followed, or a start beat at a finished slice
       is held for a release
   * - status_capture_start
     - out
     - 1
     - One-cycle pulse: a capture started
   * - status_lost
     - out
     - 1
     - One-cycle pulse: an NDP was abandoned or rejected
   * - status_pending
     - out
     - 1
     - One-cycle pulse: a start beat reached the FFT pins of a finished slice
       one cycle earlier

A read request registered by the slice at edge n returns its 32-bit field on
rd_data for sampling by the top at edge n + 3. The coarse delay of
coarse_sel registered at edge n is on coarse_delay for sampling at edge
n + 2. Tone t of code c lies in bank t[1:0] at address t[9:2], field c, with
I in bits 15:0 and Q in bits 31:16 of the field. A port of 4 x N bits holds bank b
in bits N b + N - 1 to N b, and est_data holds engine e in bits 32 e + 31
to 32 e.

9.2 Search partition (ndps_search)
----------------------------------

Every port of the search partition is registered next to its pin. The ports
are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - core_clk, core_rst_n
     - in
     - 1 each
     - Clock and synchronous active-low reset from top_reset
   * - test_mode, scan_en
     - in
     - 1 each
     - Test controls
   * - scan_in, scan_out
     - in, out
     - 2 each
     - Scan chains
   * - est_valid
     - in
     - 8
     - Estimate valid, one bit an engine
   * - est_data
     - in
     - 8 x 32
     - Estimate {Q, I} for each engine
   * - est_first, est_last
     - in
     - 8 each
     - First and last tone of a sweep, with est_valid
   * - job_valid
     - in
     - 1
     - A job for engine job_engine
   * - job_engine, job_id, job_coarse
     - in
     - 3, 5, 10
     - Engine, job-table index, coarse delay D
   * - job_ready
     - out
     - 8
     - The engine's pending-job slot is free
   * - result_valid
     - out
     - 1
     - A job's result
   * - result_ready
     - in
     - 1
     - The top takes the result
   * - result_id, result_bin, result_peak, result_nopath
     - out
     - 5, 4, 40, 1
     - Job-table index, first-path bin, peak, no-path flag
   * - cfg_fraction, cfg_tone_first
     - in
     - 9, 10
     - FRACTION and TONE_FIRST of the running search

A job or a result is taken on an edge at which its valid and ready are
both high at the pins. job_ready[e] falls within 4 edges of the edge that
takes a job for engine e. An engine takes at most one pending job. The top sends a job to engine e only
when job_ready[e] is high, and a job reaches its engine before the first
estimate of that job. An engine counts 16 / b sweeps a job, each from an
est_first beat to an est_last beat, and then starts its pending job. Each
engine tracks the tone of every estimate from its group's first tone, so
the estimates of a sweep must arrive in tone order with none missing.
