========================
Ring domain hold runs
========================

The ring domain (ring_clk, 10 ns, 300 ps setup and hold uncertainty) was
moved from one clock edge to both, at RTL, to remove the hold delay cells
that DR-17 traced in the top. Two runs are recorded. hold-1 is the
synthesized top at the RTL before the change and hold-2 the same at the
RTL after it, both made with ``make synth-ndps_top`` in a build of their
own.

1 Cause
=======

Every ring register launched and captured on the rising edge. A hop from
one ring register to the next has only a few gates of logic, so the 300 ps
hold uncertainty asked for about 280 ps of added delay on each hop, and
the same on the ring input registers, whose minimum input delay is 0 ps.
In the routed top of the project build (top-3), the HB4 cells were
followed forward to the registers and ports they reach. About 1,500 of its
3,963 HB4 cells end at ring endpoints (1,501 counted):

.. code-block:: text

   169 u_ring.u_node.in_data/D         (ring_in_data port)
   908 other ring register D pins      (access_wdata, ring_out_data, access_addr, ...)
   407 ring register SI pins           (scan hops of chain 15)
    17 ring_out_* and scan_out[15]

2 Change
========

The node is timed on both edges (specification, section 5.1):

* ring_in_valid and ring_in_data are taken on the falling edge
  (valid_early, data_early), inside their 4.5 ns budget.
* Every rising register that the node's logic reads has a falling-edge
  copy (``*_fall``), and the logic reads only the copies. The ring reset
  gets its copy in top_reset, after its synchronizer.
* access_write, access_addr and access_wdata are clock gated with the
  project's ICG wrapper in place of their enable muxes. Their gates are
  not opened by the reset, because these registers have no reset.
* access_req is taken from the next state, with which it is always equal,
  so it needs no copy.

The ports and the crossings keep their rising-edge registers. The top
gained 83 flops and 2 clock gates (3,384 to 3,467 flops). No timing
exception was added, and the SDC comments state the half-period paths.

3 Results
=========

Both runs were timed with OpenSTA on the synthesized netlist, the FF
Liberty files of the flow's hold list, func.sdc and ideal clocks. The
hold slack of every ring register data pin and ring output was read, and
the delay cells were estimated at 31 ps each (HB4xp67 at FF gives 30.6 to
34.1 ps at 10 to 20 ps of slew and 0.7 to 1.4 fF, less the 5 % early
derate). The synchronizers' first stages, whose hold is false by
constraint, and scan_out[15], which the RTL ties, are not timed. The
endpoints are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - hold-1
     - hold-2
   * - Ring endpoints timed for hold (data pins and outputs)
     - 129
     - 212
   * - Endpoints short of hold at FF
     - 129
     - 20
   * - Worst hold slack of a register data pin
     - -307.7 ps (in_data)
     - -279.0 ps (ack_sync)
   * - Hold slack of every other ring endpoint
     - -307.7 to -236.8 ps
     - +4,692.3 to +4,750.5 ps
   * - Estimated delay cells, functional mode
     - 1,179
     - 182
   * - Setup slack of ring_in_* at SS
     - (rising capture)
     - +183.3 ps

The 20 endpoints left in hold-2 are the 17 ring outputs (-252.0 ps,
minimum output delay 0 ps) and the second stages of the three ring
synchronizers (-276.6 to -279.0 ps), which sit inside the shared
synchronizer wrapper:

.. code-block:: text

   u_reset.ring_rst_sync$_DFF_P_/D          rise  -276.6
   u_ring.u_node.ack_sync$_DFF_P_/D         rise  -279.0
   u_ring.u_node.ready_sync$_DFF_P_/D       rise  -279.0
   ring_out_valid                           port  -252.0
   u_ring.u_node.data_early[0]$_DFF_N_/D    fall  4692.3
   u_ring.u_node.mid_data[0]$_DFF_P_/D      rise  4722.4

The ring_in setup slack is the half period less the 4.5 ns budget, the
300 ps uncertainty and the 15.8 ps setup time, before placement.

4 Scan chain 15
===============

The stitch walks the flops of each clock in a snake through bands of 20
rows, blind to their clock edge. In hold-1 every hop of chain 15 joins two
rising flops, so each of its 114 inner hops and its two port ends asks for
about nine delay cells in shift mode. A chain is only shifted correctly if
no hop runs from a rising flop to a falling flop, or if such a falling
flop holds nothing that the test needs, because that flop takes its
predecessor's new value in the same cycle. The falling copies of hold-2
hold nothing of their own, so each may follow its own rising register as
a lock-up stage. The snake as it stands mixes the two edges at random,
and the scan shift check, which expects one cycle for every flop, would
fail on the chain. Chain 15 must therefore be stitched in pairs, each
falling copy directly after its rising register, before the flow is run
on this RTL, and the scan shift check must count such a pair as one
stage. hold-2 has 113 rising and 85 falling ring flops, so at least 28
hops stay on one edge, besides the two port ends. The 17 input capture
flops have no rising register ahead of them. Placed after a rising flop
without a copy, they lose their own captured value in the shift, and
their port paths are then seen only through a second capture pulse.

5 What was run
==============

The checks below were run on the changed RTL, and each passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make port-trace``
     - 10 of 10 runs identical to the frozen RTL, and the case patch
       differs as it must
   * - Sign-off of the top, lock, design, bench, coverage and mutants
     - 2, 14, 14, 3 and 2 items passed
   * - ``make reset-xcheck`` on the synthesized netlists
     - PASS at all three levels, and the case is refused

Placement, the clock tree and routing of the changed top were not run, so
no delay cell count from the flow's own hold repair stands behind the
hold-2 column, and the shift-mode figures of section 4 are estimates. The
crossings check was not run. Its configuration reads the top netlist of
the project build, which still holds the RTL before the change. The scan
shift check was not run either, because it needs the final netlist.

6 Chain 15 stitched in pairs
============================

The stitch now treats the flops of ring_clk by their clock edge, which is
found from the inverters between each CLK pin and the port. The rising
flops are walked in the usual snake. Each falling copy is placed directly
after its own register (the rising flop that its D reaches through buffers
and inverters), and each input capture flop after the nearest rising flop
without a copy. The chain ends on the last rising flop of the snake that
has no follower and is no synchronizer first stage. The re-order by clock
leaf after the clock tree leaves chain 15 as stitched.

The hop timings behind this were checked. A falling flop behind a rising
one takes the new value half a cycle after the rising edge and adds no
shift stage. A rising flop behind a falling one takes that value half a
cycle later. Two falling flops in a row are one stage apart, like two
rising flops. The scan shift check therefore counts one stage for every
rising flop and for every falling flop behind another falling flop, and it
fails a ring chain that starts or ends on a falling flop, has two falling
flops in a row, or has a copy behind a register other than its own.

The count of same-edge hops in section 4 is one too high. The 113 rising
flops leave 112 gaps between them, and with a falling flop in 85 of them,
27 rising-to-rising hops remain. The gap after the last rising flop is the
scan_out end, where no falling flop may stand.

6.1 What was run
----------------

Run chain15 is the top at the changed RTL, synthesized with the flow's
synthesis script and placed by hand with flow/floorplan.tcl and
flow/place.tcl (global, then detail), as the Makefile does. The partitions'
abstracts, timing views and final netlists were copied from the project
build. ``make place-ndps_top`` was not used, because it wanted to rebuild
both partitions, whose synthesis keys no longer match the working tree.
The stitch reported:

.. code-block:: text

   [INFO FLW-0063] ring_clk: 113 rising flops, 68 copies behind their registers, 17 capture flops behind rising flops
   [INFO FLW-0065] chain 15: 27 same-edge hops between flops
   [INFO FLW-0077] chain 15 on ring_clk: 198 flops

A netlist was written from the detail-placed database, and the scan
structure and shift check of the chip was run on it with the partitions'
final netlists (``make scan-shift-chip`` with SCAN_NETLIST set to them):

.. code-block:: text

   chain  flops falling stages clock      polarity  last flop
      15    198      85    113 ring_clk   true      u_ring.access_req$_SDFF_PN0_
   chain 15: 113 rising and 85 falling-edge flops, 113 shift stages, 27 same-edge hops between flops
   SCAN STRUCTURE PASS chip
      15    113 true      pattern after 113 cycles
   SCAN SHIFT PASS chip, 2153 cycles, 16 chains

The figures of chain 15 are compared below with the top of the project
build (top-3), which holds the RTL before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-3
     - chain15
   * - Flops on chain 15
     - 115
     - 198
   * - Falling-edge flops
     - 0
     - 85 (68 copies, 17 capture flops)
   * - Shift stages
     - 115
     - 113
   * - Same-edge hops between flops
     - 114
     - 27
   * - Same-edge port ends
     - 2
     - 2
   * - Chain 15 in the floorplan check
     - 115 flops on ring_clk
     - 198 flops on ring_clk

The new case tests/cases/scan_ring_copy_apart.txt swaps a copy of the
chip's chain 15 with the register after it, so that the next copy follows
a falling flop. ``make scan-shift-case`` refuses it, as it still refuses
the two slice cases, and the broken chain shifts in one cycle more, as the
hop timings predict:

.. code-block:: text

   SCAN FAIL chain 15: copy u_ring.u_node.read_data_fall[12]$_DFF_N_ follows u_ring.u_node.read_data[11]$_DFF_P_, not its register u_ring.u_node.read_data[12]$_DFF_P_
   SCAN FAIL chain 15: falling-edge flop u_ring.u_node.read_data_fall[11]$_DFF_N_ follows falling-edge flop u_ring.u_node.read_data_fall[12]$_DFF_N_
   SCAN FAIL chain 15: scan_out differs at cycle 113 (expected 113 cycles, true; seen after 114 cycles, true)

A second run, chain15-b, repeated synthesis, placement and the chip's
scan check with the synthesis that keeps every register (commit 2cfba1e),
which the next top run will use. The partitions' slow views were rebuilt
from the same final databases to give the clock tree their insertion
delays. The clock tree stage reported chain 15 kept as stitched while it
re-ordered the other 13 chains of the top.

.. code-block:: text

   [INFO FLW-0063] ring_clk: 114 rising flops, 69 copies behind their registers, 17 capture flops behind rising flops
   [INFO FLW-0065] chain 15: 27 same-edge hops between flops
   [INFO FLW-0077] chain 15 on ring_clk: 200 flops
      15    114 true      pattern after 114 cycles
   SCAN SHIFT PASS chip, 2153 cycles, 16 chains
   [INFO FLW-0066] chain 15 on ring_clk kept as stitched
   [INFO FLW-0087] 13 chains re-ordered by clock leaf, 16 buffers dropped

The clock tree stage of chain15-b (flow/cts.tcl, with its hold repair)
was then finished. Its chain 15 was walked from scan_out[15] in the
database, and the buffers on each hop were counted by the edges at its
two ends. The port buffers of the stitch are left out. The same walk was
made in the clock tree database of top-3.

.. list-table::
   :header-rows: 1

   * - Hop kind
     - top-3 hops
     - top-3 buffers
     - chain15-b hops
     - chain15-b buffers
   * - Rising to rising
     - 114
     - 1,101
     - 27
     - 267
   * - Rising to falling
     - 0
     - 0
     - 86
     - 0
   * - Falling to rising
     - 0
     - 0
     - 86
     - 0
   * - scan_in[15] and scan_out[15] ends
     - 2
     - 15
     - 2
     - 13
   * - Chain 15 in total
     - 116
     - 1,116
     - 201
     - 280

The floorplan check passes chain 15 in this database as well (200 flops
on ring_clk).

6.2 Not checked
---------------

The floorplan check of the top fails on chains 0 to 13, which it reports as
broken where they enter a partition. It does the same on the project
build's top database, so this is not caused by the stitch. Chain 15 passes
it.

The scan port buffers leave the first net of each chain under the name of
its scan_in port and put the port on a net named scan_in_port_k, which
write_verilog joins to the input port by no assign. The netlist as written
has no chain at all in the scan check. For run chain15 both nets were
renamed before the netlist was written, in that run only. The final
netlist of the flow will have the same fault until the buffer step renames
them.

Routing was not run on either run, so the buffer counts above are those
of the clock tree stage only. The position in the ring case depends on the placement, as
the slice cases' positions do. It names a copy followed by a register
with a copy in both runs. The capture flops still
lose their own value in the first shift cycle, as section 4 states.
