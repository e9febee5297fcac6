==============================
Gardena-NDPS integration notes
==============================

The block is delivered as one hardened macro, ndps_top, of 392 x 196 um
that contains four antenna slices and the search partition. These notes
give what the chip integrator needs beyond the interface specification.

1 Placement and pins
====================

The block is placed with its long edges north and south. The pins are
grouped by interface and edge as listed below.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
   * - FFT input, one group per antenna
     - fft{a}_valid, fft{a}_i, fft{a}_q, fft{a}_tone, fft{a}_symbol
     - south, antenna 0 at the west
   * - Report
     - report_valid, report_data, report_ready
     - north, west of centre
   * - Ring, with its clock and reset
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid,
       ring_out_data
     - north, over slices 2 and 3 (x 262 to 356 um)
   * - Core clock and reset
     - core_clk, core_rst_n
     - north, centre
   * - Test
     - scan_en, test_mode, scan_in, scan_out
     - north corners

The receive chains' FFT outputs abut the south edge. The MAC's ranging unit
is farther away, to the north. The process and thermal monitor of the SoC
sits in the 40 x 40 um keep-out at x 195.6 to 235.6 um, y 78 to 118 um,
which the block leaves free of cells and of M1 to M4 routing. The SoC may
route over it on M5 and above, outside the block's own M6 and M7 straps.

2 Timing at the boundary
========================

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

core_clk is 960 MHz with 31 ps of setup and 8 ps of hold uncertainty.
ring_clk is 100 MHz, asynchronous to core_clk, with 300 ps of uncertainty.
In scan shift both clocks run at 100 MHz. The resets and test_mode are
asynchronous or static inputs.

3 Reset and start-up
====================

Both clocks must run during a reset. core_rst_n must be held low for at
least 48 core_clk cycles and ring_rst_n for at least 4 ring_clk cycles. The
two resets are independent, so the ring can be reset without losing the
configuration and the core without breaking the ring.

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

5 Scan
======

The block has 16 scan chains. Chains 0 to 11 run through the slices (three
each, in antenna order) and then through part of the top's core_clk logic.
Chains 12 and 13 run through the search partition alone, whose chains are
about three times as long as a slice's. Chain 14 holds the rest of the
top's core_clk logic and chain 15 the ring node on ring_clk. In shift mode scan_en and test_mode are both high. The
scan flip-flops of ASAP7 have an inverting output, so a chain may invert the
shifted data. The chain order is given with the netlist.

6 Power
=======

The block's supply pins are VDD and VSS on its M7 straps. The static IR
drop inside the block is held to 1.5 % of the supply, leaving the rest of
the 3 % rail budget to the SoC grid.
