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

8 Starvation test without the capture term
==========================================

Sections 1 to 7 are of the first form of the rule, which formed the next
cycle's mask from the grant through the loss count, the capture term
enable_next inside each engine's starved flag, the OR of the eight engines
and the mask register (u_alloc.engine_enable). These are about seven gates
after the arbiters on the allocator loop, whose base slack is about 90 to
110 ps at the slow corner, and laid out on the routed top-8 the patch missed
setup into the mask registers by 184.7 ps on the stage's placement
estimates and by 1,759.8 ps in sign-off (ECO layout record).

A form that took priority from registered state only (count register 3 and
mask set) was tried in a scratch build folder, with its own changes to the
model and benches, which were not kept. It met timing, but an engine reaches
a count of 3 in the cycle in which round robin grants it anyway, and the
cycle after became a priority cycle in which only that engine could
request. Its scan printed the line below, against 66,345 cycles for the
present rule and 66,225 for the base.

.. code-block:: text

   SCAN eco : default range 96231 (report time 96927), longest 98334 at TONE_FIRST 0 with 1022 tones (report time 99030)

It was slower than the base at 2,952 of the 3,940 ranges, by up to 32,809
cycles, and its bench's default-range job_order 1 search took 96,454 cycles.
That form was dropped.

In the present rule an engine is starved in cycle t when it loses in t with
a count of 2 or 3 at the start of t, and the mask of t + 1 is enable_next
AND (starved in t OR no engine starved in t), as the design specification,
section 9.1, gives. The patch eco/alloc_starvation.patch was rewritten to
this rule before these runs and was not changed by them. The bank_allocator
class of the reference model was changed to the same rule. It keeps the
engines starved in the last cycle and a priority flag as registers of its
own, and starved() now returns the first.

8.1 Figures before and after
----------------------------

The figures of the first form (sections 1 to 6) and of the present rule are
compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First form
     - Present rule
     - Run
   * - Cells added (flip-flops, gates)
     - 84 (16, 68)
     - 55 (16, 39)
     - ``make eco-size``
   * - Report time, job_order 1, default range
     - 64,940
     - 64,940
     - ``make eco-schedule``
   * - Worst-case report time, job_order 1
     - 66,345
     - 66,345
     - ``make eco-schedule``
   * - Ranges slower than the base, worst difference
     - 1,968 of 3,940, 120 cycles
     - 1,968 of 3,940, 120 cycles
     - ``make eco-schedule``
   * - Priority run, job_order 1 at tones 0 to 41 and 2 to 47
     - 3,227 and 3,485
     - 3,227 and 3,485
     - ``make eco-bench``
   * - Priority run, default range, job_order 1
     - 64,478
     - 64,478
     - ``make eco-bench``
   * - Starved run, search with a capture
     - 7,448
     - 7,447
     - ``make eco-bench``
   * - Longest wait in the allocator bench, seeds 1 to 3
     - 8, 8, 9
     - 9, 9, 9
     - ``make eco-alloc``

The size step printed the lines below.

.. code-block:: text

                 cells    flops    gates
   base           3745      546     3199
   eco            3800      562     3238
   difference       55       16       39

The scan printed the same three lines as in section 3. The scan has no
captures, and without them the two forms give the same grants, because a
count of 3 is then never held through a masked cycle. The starved run, whose
capture falls in a round where priority acts, is the one search that
changed, by one cycle. The first form's files, built again in a scratch
folder, still gave 7,448 cycles in that run.

8.2 Allocator bench
-------------------

Built on the unchanged bench first, ``make eco-alloc`` found no grant that
differed from the model in either revision, but the bench's event counters
took a starved engine as one with a count of 3 and its capture enable set,
which is the first form's rule. They were rewritten from the present rule.
The bench now works out each cycle's losses, starved engines, counts and
masks from the model's registers and the grants, and compares the model's
count and mask registers with them in every cycle of both revisions. It
also checks every run of priority cycles against the number of engines
starved before it, and every wait against the bounds of section 9.2 of the
specification. The wait is counted as there, and it gets the bound of 17
cycles unless an engine was masked by a capture during it, in which case
the bound is 31. The limit of 10 cycles (three losses and seven more) was
the first form's and was replaced by these bounds. The runs stay at 9.
Three new events must occur: a count of 3 back from a capture into round
robin, the fourth loss that starves it, and a priority cycle without a
request. A capture raised in cycle t masks its engines from t + 2, so the
scenario with captures on starved engines now raises them on engines with a
count of 2 or 3. The events of the ECO runs are listed below.

.. list-table::
   :header-rows: 1

   * - Event
     - Seed 1
     - Seed 2
     - Seed 3
   * - Starved engine granted in a priority cycle
     - 3,960
     - 3,936
     - 4,018
   * - Two or more starved at one bank
     - 761
     - 792
     - 753
   * - Starved engine masked by a capture in its priority cycle
     - 331
     - 338
     - 376
   * - Engine cycles held by priority
     - 22,514
     - 22,583
     - 22,218
   * - Count of 3 back in round robin
     - 331
     - 338
     - 376
   * - Fourth loss of such an engine
     - 4
     - 7
     - 11
   * - Priority cycles with no request
     - 175
     - 192
     - 201
   * - Longest wait, longest run of priority cycles
     - 9, 3
     - 9, 3
     - 9, 3

The base runs have no event and wait at most 7 cycles. The counts are not
comparable with section 2, whose definitions and captures differ.

The case tests/cases/eco_held_engine_loses.patch no longer applied to the
new patch and was moved onto its lines, where it again lets a held engine
count a loss. ``make eco-alloc-case`` saw the bench part from the model at
the crowded bank (cycle 17,929, bank 10, engine 0, grant 0 against 1) and
stop after 10 errors.

The new checks were each seen to fail once in scratch builds, which were
not kept. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure, seed 1
   * - First form's patch and model
     - cycle 38,711, "engine 0 mask 0, capture enable 1, starved in the
       cycle before 0, priority cycle 0"
   * - The case above, in both patch and model
     - cycle 17,928, "engine 1 count 3, the rules give 2"
   * - Patch and model in which a bank with requests of engines 0 and 1
       grants nothing
     - cycle 38,716, "5 priority cycles after 4 starved engines", and with
       the stop after 10 errors lifted, cycle 38,771, "engine 0 waited 18
       cycles for a grant, over 17"
   * - Bench with every capture taken out
     - the four capture events, among them "no priority cycle passed
       without a request"

With the stop lifted, the first form's pair gave 3,344 errors, every one
of them in the two scenarios with captures, which fits the equal scans.

8.3 Top-level bench and port traces
-----------------------------------

``make eco-bench`` passed all twelve runs on the patched RTL. The priority
run's model figures and measured searches are those of section 4 (240
priority cycles at each of its two ranges, 64,478 cycles at the default
range against 64,940), and the workload run gave 32,319 search cycles. The
priority and starved runs needed no change, since the model gives them the
same priority cycles when no slice captures. ``make eco-port-trace`` passed
all runs on both revisions. The ten conflict-free runs were identical, and
the priority and starved runs first differ at core edges 17,007 and 9,393,
as in section 6. The ECO design file and eco/eco_trace.py were not changed.

8.4 Runs
--------

The runs were made with BUILD set to a scratch build folder, with the
commands below.

.. code-block:: text

   make eco-size
   make eco-schedule ECO_JOBS=1
   make eco-alloc eco-alloc-case eco-bench eco-port-trace ECO_JOBS=3

Their results and times are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - eco-size
     - 55 cells, 16 flip-flops, 39 gates
     - 12 s
   * - eco-schedule
     - the three lines of section 3
     - 368 s
   * - eco-alloc
     - 6 of 6 runs pass
     - 246 s
   * - eco-alloc-case
     - bad input refused (10 errors)
     - 113 s
   * - eco-bench
     - 12 of 12 runs pass
     - 194 s, with the bench's build
   * - eco-port-trace
     - 24 of 24 runs pass, no conflict-free run differs
     - 277 s

8.5 Not checked
---------------

The sign-off function checks (lock, design, bench, coverage and mutants),
the gate-level simulation, equivalence and the layout of the new patch
were not run, so its timing on the allocator loop is not measured. The wait
bounds of 17 and 31 cycles and the run bound of eight cycles are derived
and checked, but no scenario reaches them. The longest wait seen is 9
cycles and the longest run 3. The top-level bench still has no grant-level
comparison of a search with a capture, so the starved run's one-cycle change
is not traced to its cycle there.

9 A grant-level check for the starved flag's survivor
=====================================================

The sign-off command's mutants check on the third-loss form (files of
commit 64554ec, two jobs) left one survivor in the new logic: the grant
term of the starved flag stuck at 0 (survivor 93, control), with which no
engine ever becomes starved. The top bench's priority and starved runs
compare search and report times with the model within tolerances, and the
priority hardly moves them.

A check was tried in the ECO build of the top bench that clocked the
model's allocator with u_alloc's inputs and compared grants, masks and
starved flags every cycle (301,312 grants and 600 priority cycles in the
priority run, all equal; on the mutant, applied as a patch, the first
error came at cycle 16,301). The sign-off command refused it: its design
check fails a bench that reaches inside the design (16 places in
tb/ndps_tb.sv), and its mutants check could not build the bench, since
u_alloc does not exist in the netlist that it mutates. The check was
therefore taken out again (commit 1e75c51 and its revert), and survivor
93 stays listed. A test that sees the priority at the ports, for example
exact report-round times against the model in the priority run, was not
written.

10 A port-level test for the starved flag's survivor
====================================================

The mutated netlist of the mutants check shows that survivor 93 is the
grant term of engine 1's own starved flag, stuck at 0 (its inverter is fed
from engine_grant[1]). With it engine 1 is never starved, and the other
seven engines keep the rule of section 9.1 of the design specification.

10.1 What the mutant changes at the ports
-----------------------------------------

The mutant was written as a patch (tests/cases/eco_engine1_never_starved.patch)
and applied to a copy of the patched RTL. The priority and starved runs were
traced at the ports with the tracer of eco/eco_trace.py, on the copy and on
the unmutated ECO RTL. The priority run gave identical traces. The starved
run first differed at core edge 14,374, where the ECO RTL takes the first
report of round 1 (antenna 1, user 0) and the mutant takes it one edge
later. Every later report of that run came one cycle later too.

That difference depends on the phase of the capture. A scratch harness of
the model (not kept) with engine 1's starved flag removed gave the results
below.

.. list-table::
   :header-rows: 1

   * - Search in the model, job_order 1
     - Change with engine 1 never starved
   * - No capture, every range of 40 to 1,024 tones at the four phases of
       TONE_FIRST (3,940 ranges)
     - no search end and no first last read of a round moves; at 8 short
       ranges the last reads of one or two jobs come one cycle earlier,
       behind the first-path unit
   * - Tones 0 to 41, slice 1 in capture from a cycle of round 1
     - one cycle at 2 of every 46 starting cycles
   * - Tones 0 to 41, slice 1 in capture from round 0 until every engine
       holds its round 1 job
     - every round from round 1 on takes 15 cycles longer
   * - As above, every range of 40 to 400 tones at the four phases (1,284
       ranges)
     - 15 cycles a round at all 320 ranges of 4k + 2 tones, where each group
       holds an odd number of tones, and one cycle at 4 others; the same for
       engines 0, 6 and 7, and no change for engines 2 to 5

When a capture holds all eight engines at their first tone of a round, they
request together when it ends. With an odd number of tones in each group
the round-robin order and the priority then set the pace of every later
round, and one engine that is never starved moves it by 15 cycles.

10.2 Check added
----------------

The starved run of tb/ndps_tb.sv now ends with a third search. The core is
reset first, so that every arbiter's round-robin pointer starts where the
model starts it. The search is job_order 1 at tones 0 to 201 with
FRACTION 128. Antenna 1 starts a capture START_MAX plus 16 to 256 cycles
after the search condition, which is inside round 0, and holds round 1
until it ends. The NDP carries one channel on antennas 1 to 3 and the
capture repeats antenna 1, so the first job of rounds 1 to 3 (the same user
in the model) takes the same time from its last read to its report.

The model figure comes from held_round_schedule in tb/ndps_tb_pkg.sv, which
clocks the model's bank_allocator as search_schedule does, with slice 1 in
capture until every engine has started its round 1 job. Nothing moves while
the engines wait, so the figures do not depend on when the capture ends.
The bench compares the cycles from the first report of round 1 to that of
round 2, and from round 2 to round 3, with the model's first last reads of
those rounds, exactly. It fails the run as a bench error when the capture
does not start at least OVERRUN_MARGIN cycles ahead of the first report of
round 0, when it ends before the last report of round 0, or when the model
ends rounds 1 to 3 first with different users. The watchdog of the starved
run was raised from 60,000 to 110,000 cycles.

The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Round to round
     - Model, ECO
     - Model, base
     - ECO RTL
     - Mutant
   * - 1 to 2
     - 3,261
     - 3,261
     - 3,261
     - 3,276
   * - 2 to 3
     - 3,261
     - 3,261
     - 3,261
     - 3,276

The ECO RTL matched the model exactly in the starved run at seeds 1 to 8
(12 is the design file's seed). A first version of the search used a random
NDP on every antenna and FRACTION 128. It gave 3,262 from round 1 to round 2,
one cycle off, because the first-path unit's time depends on the data of
the job, so the channel was made common to antennas 1 to 3.

10.3 Fail on the mutant
-----------------------

``make eco-survivor-case`` copies the patched RTL, applies the case patch,
builds the top bench with NDPS_ECO and runs the starved run of the design
file (seed 12). The run must fail with an error of the held search. It
printed the lines below.

.. code-block:: text

   ERROR [starved: round 1 held by a capture] cycle 47339: round 2's first report came 3276 cycles after round 1's, the model gives 3261
   ERROR [starved: round 1 held by a capture] cycle 47339: round 3's first report came 3276 cycles after round 2's, the model gives 3261
   bad input refused as it must be: BENCH FAIL (2 errors)

The target is defined in the Makefile, which adds it to eco-function, and
is not part of CI.

10.4 Runs
---------

The runs were made with BUILD set to the ECO's own build folder and at most
four threads. Their results are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make eco-survivor-case``
     - bad input refused (2 errors)
     - 148 s, with the bench's build
   * - ``make eco-bench``
     - 12 of 12 runs pass, search_cycles 32,319, antenna_order_cycles 64,478
     - 278 s, with the bench's build
   * - ``make eco-port-trace``
     - 24 of 24 runs pass, no conflict-free run differs; the priority and
       starved runs first differ at core edges 17,007 and 9,393, as before
     - 295 s
   * - ``signoff run signoff/ndps_top-eco.toml --only design``
     - 14 of 14 items pass
     - 12 s
   * - ``signoff run signoff/ndps_top-eco.toml --only mutants``
     - pass, survivor 93 caught by the starved run
     - 395 s
   * - ``signoff run signoff/ndps_top.toml --only design,bench``
     - base revision, design 14 of 14 and bench 14 of 14 items pass,
       search_cycles 32,319
     - 188 s

The mutants check was run with ``-j 4`` on the files before and after the
change. Its figures are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Bar
   * - Mutants caught, all
     - 26 of 30 (86.7 %)
     - 26 of 30 (86.7 %)
     - 85 %
   * - Mutants caught, control
     - 17 of 20 (85 %)
     - 18 of 20 (90 %)
     - 70 %
   * - Survivors
     - 3, 24, 27, 28, 93, 96, 103
     - 3, 24, 27, 28, 96, 103
     -

The six survivors left are in the base allocator: a bank step of engine 0,
a bit of the single-tone compare, one bit of bank 15's round-robin chain,
two of the sweep count and final-tone flag, and one job_single term.

10.5 Weaknesses and what was not checked
----------------------------------------

The held search does not tell the two revisions apart, since the base model
gives 3,261 cycles too. The priority run does that. In the model the check
catches a starved flag that is never set for engines 0, 1, 6 and 7, and not
for engines 2 to 5, whose mutants were not drawn. Its exactness rests on
the common channel of antennas 1 to 3 and on the reset pointers. The
priority run keeps its tolerance of 2 cycles a round, because its NDPs are
random and the first-path time then differs between rounds (792 cycles
against the model's 793 at tones 2 to 47). The starved run now takes about
11 s against 5 s before, and the twelve runs together are well over the
bench's 40 s. The base revision's own ten bench runs were not changed.
``make ci``, coverage, gate-level simulation and the whole sign-off run were
not made after the change.
