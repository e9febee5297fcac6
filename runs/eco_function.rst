===========================================
ECO revision: starvation priority, function
===========================================

The ECO revision adds the starvation priority of the specification, section
9, to top_alloc.sv as the patch eco/alloc_starvation.patch. The patch that
stood in eco/ before this run no longer applied to the frozen allocator (its
second hunk met the registered capture mask), and it counted an engine held
back by the priority mask as a loser, so that the mask could starve the
engines that it held. It was rewritten as follows. A held engine keeps its
count, a starved engine on a capturing slice sets no priority, and the
priority mask of the next cycle is formed after the grant and stored in the
engine's existing mask register, so the arbiters' inputs are unchanged.

Every figure below was made by the run that it names, with BUILD set to the
ECO's own build folder and at most four threads.

1 Size
======

``make eco-size`` synthesizes the base and the patched top_alloc with Yosys
and ABC at the SS corner and compares the statistics.

.. code-block:: text

                 cells    flops    gates
   base           3745      546     3199
   eco            3829      562     3267
   difference       84       16       68

The first try of the present rules combined the new mask with
engine_enable in front of each arbiter, and scripts/eco_size.sh gave it 224
gates. With the mask held in the existing register, the arbiters' inputs
are the same flip-flop outputs as in the base revision. Both forms are
compared below.

.. list-table::
   :header-rows: 1

   * - Form
     - Flip-flops
     - Gates
     - Cells
   * - Mask combined ahead of the arbiters (first try)
     - 16
     - 224
     - 240
   * - Mask in the engines' mask registers (patch)
     - 16
     - 68
     - 84
   * - Limit
     - 16
     - under 120
     - 150

2 Allocator against the model
=============================

``make eco-alloc`` runs tb/ndps_alloc_tb.sv on top_alloc alone, on the base
RTL without NDPS_ECO and on the patched copy with it, for seeds 1 to 3. Every
bank grant of every cycle is compared with the bank_allocator class of the
reference model. The scenarios are job_order 1 rounds, eight engines of one
group on one slice (so that five or more meet on a bank), random jobs and
ranges, random captures, and captures raised on the slice of a starved
engine. No grant differed in either revision. The events of the ECO runs,
counted in the model, are listed below.

.. list-table::
   :header-rows: 1

   * - Seed
     - Starved engine granted
     - Two or more starved at one bank
     - Starved engine masked by a capture
     - Engine cycles held
     - Longest wait
   * - 1
     - 3,976
     - 1,330
     - 129
     - 26,347
     - 8
   * - 2
     - 3,925
     - 1,330
     - 124
     - 26,029
     - 8
   * - 3
     - 3,993
     - 1,577
     - 381
     - 26,167
     - 9

The longest wait (cycles with a request and no grant, capture cycles left
out) is 7 in the base runs, which round robin gives for eight engines on one
bank. The ECO runs wait up to 9, because held cycles count as waits, so in
the crowded case the global mask lengthens the worst wait by two cycles. The
bench fails an ECO run with a wait over 10 cycles (three losses and seven
more).

3 Search times from the model
=============================

``make eco-schedule`` runs the model's search schedule for job_order 1 over
the four starting phases of TONE_FIRST and every range of 40 to 1,024 tones
(3,940 ranges) in both revisions. It took 6 minutes on one thread and
printed the lines below.

.. code-block:: text

   SCAN job_order 1, 3940 ranges: eco equal 1972, slower 1968, faster 0, worst difference 120
   SCAN base: default range 64244 (report time 64940), longest 65529 at TONE_FIRST 0 with 1024 tones (report time 66225)
   SCAN eco : default range 64244 (report time 64940), longest 65649 at TONE_FIRST 1 with 1023 tones (report time 66345)

The ECO revision is never faster, and at most 120 cycles slower. Its
worst-case report time, with the allowance of section 4.2 of the
specification, is 66,345 cycles (69.11 us), as the specification's table
gives.

Priority acts at the sweep wraps. A listing of the model's starved engines
for TONE_FIRST 0 and 42 tones, printed by a short harness that was not kept,
shows that engine 0 of each round is starved at bank 0 when it returns to tone 0 for its second to
sixteenth sweep, and engines 1 and 5 (bank 1) and 4 (bank 0) follow within
nine cycles. Four priority cycles a sweep give the 240 of the search, each
of which holds the other engines for one cycle.

4 Top-level bench on the patched RTL
====================================

``make eco-bench`` builds the top-level bench on the patched copy with
NDPS_ECO and runs the twelve runs of eco/ndps_top-eco.json. Two runs are
new. The priority run measures a search in each job order at tones 0 to 41
and at tones 2 to 47, where the ECO model has 240 priority cycles and the
base model none. The job_order 1 search must match the model's streaming
time with the job_order 0 search's fixed delay (within 8 cycles), and the
first report of each round must move with the model's first last read of
that round (within 2 cycles). It then runs a job_order 1 search at the
default range against the worst-case report time. The starved run starts a
capture on antenna 1 during round 1 of a job_order 1 search in which
priority acts at every sweep wrap, and then completes the second NDP.

.. list-table::
   :header-rows: 1

   * - Search
     - Model, ECO
     - Model, base
     - Measured, ECO RTL
     - Over the model
   * - Tones 0 to 41, job_order 0
     - 1,353
     - 1,353
     - 1,656
     - 303
   * - Tones 0 to 41, job_order 1
     - 2,925
     - 2,805
     - 3,227
     - 302
   * - Tones 2 to 47, job_order 0
     - 1,481
     - 1,481
     - 1,784
     - 303
   * - Tones 2 to 47, job_order 1
     - 3,181
     - 3,061
     - 3,485
     - 304
   * - Default range, job_order 1
     - 64,244
     - 64,244
     - 64,478
     - 234

The default-range search took 64,478 cycles against the worst-case report
time of 64,940 cycles for that range. The workload run gave 32,319 search
cycles at b = 1, within 32,768. The base RTL with the base model passes the
priority run too (3,107 cycles at tones 0 to 41, job_order 1), so the two
runs tell the revisions apart by 120 cycles.

5 Sign-off function checks
==========================

``signoff run signoff/ndps_top-eco.toml --only lock,design,bench,coverage,mutants
-j 4`` reads the patched copy through $BUILD/eco/rtl, which make exports. The
first run named the kept modules by patterns (ndps_*, slice_* and so on).
The mutants check matches exact module names, so those four entries failed
with "the design has 0 instances of this module", and the draw fell over the
whole design (29 of 30 and 18 of 20 caught). The entries now name the top's
units other than top_alloc (top_reset, ndps_slice, ndps_search, top_ring,
top_jobs, top_xbar and top_report), which are the base revision's and are
drawn by its own configuration. The second run gave the lines below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 518 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  mutants      9 of 9 items passed, 662 s
   figures: bench_search_cycles=32319 bench_bins_per_sweep=1 bench_antenna_order_cycles=64478
   SIGNOFF PARTIAL ndps_top-eco (not signed off): 5 passed

Its figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - Lines reached
     - 99.64 %
     - 90 %
   * - Branches reached
     - 99.31 %
     - 90 %
   * - Mutants caught, all (48 of 50 drawn in top_alloc, 2 in ndps_top)
     - 26 of 30 (86.7 %)
     - 85 %
   * - Mutants caught, control
     - 18 of 20 (90 %)
     - 70 %
   * - Search cycles of the workload run
     - 32,319
     - 32,768
   * - job_order 1 search at the default range
     - 64,478
     - 64,940

Every line of the patch is reached. The points that coverage left
(coverage/uncovered.txt) are the base revision's: the single-tone branch of
step_lsb in top_alloc and two branches of top_jobs. Four mutants fell on the
patch's lines and all were caught: a starved engine's own pass bit stuck at
0 (starved run), the priority mask stuck open (priority run, whose round
timing then follows the base model), and the count's AND and the mask
register's reset inverted (gated run).

The six survivors are in the base allocator. Four need a sweep of one or two
tones (single-tone flags and the sweep count of a single-tone sweep), which
the interface's 40-tone minimum rules out. One takes away engine 0's step
onto one bank. It survived every run, which fits a bank of the odd group,
which engine 0 never reads because the job table gives engine e a job of
group e[0] in both orders. The last lets a second
engine win at bank 15 in one bit of the round-robin chain, and it was not
diagnosed.

6 Port traces
=============

``make eco-port-trace`` builds the bench with the port tracer on the base
RTL (base model) and on the patched copy (ECO model) and runs the twelve
runs of eco/ndps_top-eco.json on both. Every run passed on both revisions.
The comparison is listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Trace
     - Where it differs
   * - workload, backpressure, capture, idle, resets, gated, firstpath,
       tones, overrun
     - identical
     - nowhere
   * - conflicts (job_order 1, tones 960 to 63)
     - identical
     - nowhere, because the model has no priority cycle at this range
   * - priority
     - differs from core edge 17,007
     - first report of the job_order 1 search at tones 0 to 41
   * - starved
     - differs from core edge 9,393
     - first report of the job_order 1 search at tones 0 to 41

In the priority run the job_order 0 search ahead of the first difference is
identical. In both runs the first difference is a report that the base
revision gives and the ECO revision does not yet give. The model puts the
first last read of each job_order 1 round 30 cycles later per round in the
ECO revision (731, 1,460, 2,189 and 2,918 against 701, 1,400, 2,099 and
2,798 at tones 0 to 41), which is what the 60 priority cycles of each round
at its sweep wraps cost. Both searches then end 120 cycles later (3,227 against 3,107 cycles
at tones 0 to 41, 3,485 against 3,365 at tones 2 to 47, and 7,448 against
7,328 in the starved run), and from there the bench's later NDPs start later,
so the FFT and ring ports differ too. The job_order 1 search at the default
range took 64,478 cycles in both revisions.

7 Not checked
=============

Two starved engines at one bank never occur at the top level with either job
order (four engines at most share a bank), and a starved engine is starved
for one cycle, on which the bench cannot place a capture from the ports.
Both cases rest on the allocator bench of section 2, cycle by cycle against
the model, and on its case (tests/cases/eco_held_engine_loses.patch, run by
``make eco-alloc-case``), which lets a held engine count a loss and is
refused at the crowded bank. The starved run checks only that a search with
a capture in a round where priority acts completes with its reports and
flags. The gate-level simulation, equivalence and the physical ECO (cells
added and moved, loop slack after the ECO) were not run here.
