==============================================================
Mutant survivors of the top's, slice's and search's checks
==============================================================

The mutants check of the top (fn-top) passed with 29 of 30 and 19 of 20
caught and named two survivors. Both were examined against the interface
specification, and the capture test was extended for the first.

.. code-block:: text

   survivor 13 (all): rtl/slice_input.sv:99: u_slice0.u_input.quiet[5] stuck at 0 in
     'quiet[5:0] == 6'd0', in the logic of u_slice0.u_input.timeout_due
   survivor 90 (control): rtl/ndps_clock_gate.sv:18: u_slice1.u_control.rst_n stuck at 0
     in '~rst_n', in the logic of u_slice1.u_despread.u_gate_stage1.open_gate

1 Survivor 13, time-out compared at 32 cycles
=============================================

The mutant compares the wait with TIMEOUT at every multiple of 32 cycles
instead of 64. With TIMEOUT steady, both forms first end a capture at
TIMEOUT x 64 cycles, because the comparison at the odd multiple of 32 below
it still sees a smaller wait. A gap between 32 and 64 cycles with
TIMEOUT = 1 therefore ends nothing in either form and cannot catch it. The
two differ only when TIMEOUT is lowered below the wait already elapsed
(section 2.2), where the design must end the capture at the next multiple
of 64 and the mutant ends it at the next multiple of 32.

The capture test now ends with four rounds of "capture: time-out lowered in
a wait". In each round TIMEOUT goes from its reset value to 1 by a single
ring write while antennas 0 to 2 wait, and STATUS is read while the
antennas that live still receive beats every 40 cycles. The write may land
anywhere from its data beat at the node to the end of the handshake, so the
checks hold for any landing in that window.

* Antenna 0 passes 64 cycles of wait before the earliest landing and resumes
  after 112. It must still be capturing with its order error clear.
* Antennas 1 and 2 reach 64 cycles 4 cycles apart and resume after 112 and
  80 cycles. Antenna 1 must not have ended unless antenna 2 has.
* Antenna 3 and the search stay idle.

The rounds place the pair at 20, 44, 68 and 92 cycles after the earliest
landing, so that a landing up to about 120 cycles (12 ring cycles) late is
covered by a pair. The scoreboard leaves captures open during these rounds
(timeout_open), and every round ends with a core reset.

The bench was built as the mutants log builds it (mutated.v, rtl5.sv and
nets.v of fn-top, the committed bench) and run with +test=capture +seed=4.

.. code-block:: text

   mutant  STATUS of rounds 0 to 3              result
   none    0x0843 0x0c61 0x0c61 0x0c61          BENCH PASS
   13      0x0a52 0x0e70 0x0e70 0x0e70          BENCH FAIL (4 errors), antenna 0 ended
   90      0x0843 0x0c61 0x0c61 0x0c61          BENCH PASS

The landing falls inside the window of antenna 0 in every round, so the
mutant is caught by antenna 0 four times. The pairs were not needed for
this mutant, which sits in slice 0 alone.

2 Survivor 90, stage-1 clock gate held open
===========================================

With rst_n stuck at 0 inside ~rst_n, the stage-1 gate of slice 1's despread
pipeline is open in every cycle rather than on a beat or in reset, so tone1,
symbol1, i1, q1, zero1 and negative1 load the idle-cycle inputs as well.
These registers have no reset, and every reader is qualified by the beat of
the previous edge. Stage 2 is clocked only when valid1 is high (or in reset,
where both gates are open), write2 is ANDed with valid1, and read_address
reaches the bank only while bank_read is high, which is set on the same
edge as valid1. On those edges both forms loaded the same beat, so the
mutant changes no port at any time and the address pins of an idle bank
are all that differ.

This is an argument by invariant (the differing state is never observed), a
sequential equivalence, not a test. The design was not changed.

3 Bench time
============

The signoff bench run (-j 2) passed 15 of 15 items in 173 s. The capture
run grows from 59 to 63 us of simulated time.

.. code-block:: text

   run                  fn-top (s)   this run (s)
   capture, seed 4      1.31         1.50
   all eleven runs      25.6         36.7

The second column was measured while the mutated bench was being compiled
beside it, so the times of the other runs grew as well.

4 Not checked
=============

The whole mutants check was not rerun, only the capture run against
mutants 13 and 90 and without a mutant. The pair check has only seen
landings inside the window of antenna 0 and has not caught a mutant. Roles
are fixed to antennas 0 to 2, so the same mutant in slice 3 would not be
seen.

5 Survivor 105 of the slice's run
=================================

The mutants check of the slice (fn-slice, the function checks run with
``--only lock,design,bench,coverage,mutants`` after the search-start mend)
passed and named three survivors. Survivors 10 and 91 are reset terms of a
clock gate and of the despread pipeline's valid1, as in earlier runs.
Survivor 105 is in the mend's new logic:

.. code-block:: text

   survivor 105 (control): rtl/slice_input.sv:154: '~follow' stuck at 1, in the
     logic of u_input.hold

With the term stuck, a (symbol 0, tone 0) beat that reaches a finished
antenna which already follows a rejected NDP is held for two cycles, as a
start beat at a finished antenna that follows nothing is, instead of being
rejected at once. Without a release in those cycles the hold ends in a
reject: LOST_COUNT grows by one two cycles later, the held beats are
cancelled in the despread pipeline, and the antenna follows the new NDP
with the same order check. A release cannot come in those cycles. The
antenna reports tracking from the cycle after its earlier start beat was
held or rejected, through the following, and no later than it reports
finished (status_tracking and status_finished are registered alike in
slice_control), so the top never saw this antenna finished without
tracking and no release is on its way. The
mutant therefore moves the cycle in which LOST_COUNT grows and changes no
other value that the interface specification, sections 2.3 and 2.4,
defines: the count, the following, STATUS and the lost flag of the next
search are the same.

This is an argument from the RTL, not a test. The bench reads LOST_COUNT
through the ring, whose sampling cycle it does not place within two
cycles, and the specification gives no cycle for the count, so no test of
the bench catches the mutant. This is listed as a weakness of the bench.
The design was not changed.

6 Survivor 23 of the search partition's run
===========================================

The search partition's function checks (fn-search, the same ``--only``
groups, on the same bench) passed and named one survivor:

.. code-block:: text

   survivor 23 (all): rtl/search_firstpath.sv:142: u_firstpath.result_ready stuck at 0
     in '(state == RESULT) & result_ready', in the logic of u_firstpath.handoff

With the term stuck, a peak pass that is complete when the waiting result
is taken no longer hands over in that cycle: the first-path unit goes to
IDLE and hands over on the next edge, where the original goes straight to
the next job. Every value is the same; each such hand-over comes one cycle
later, and so may the next pick of the peak pass. Over a search of 32
results that is at most 32 cycles, and the workload run's 32,319 cycles
stay under the 32,768 that the bench checks. The interface specification
gives no cycle for a report, so no test of the bench catches the mutant.
This is an argument from the RTL, not a test, and is listed as a weakness
of the bench. The design was not changed.
