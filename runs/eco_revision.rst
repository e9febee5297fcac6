==============================================
ECO revision: starvation priority, layout
==============================================

The ECO revision's layout is the base revision's routed top with the
starvation priority of the specification, section 9, patched in. The
patched RTL is synthesized as the base top is, the two netlists are
compared register by register, and the changed registers' cones are
copied into the base database as new cells beside the allocator. The new
cells are placed in free sites with every base cell held, the changed nets
are routed by ECO, and the base's final stage writes the database,
netlist, parasitics and GDS.

Every figure below names the run that made it. All runs used BUILD set to
the ECO's own build folder and three threads.

1 Synthesis of the patched top
==============================

``make eco-synth`` patches a copy of the RTL (eco-rtl) and synthesizes the
top from it with flow/synth.tcl and the top's own settings, registers one
for one. The patch uses no define, so none is given. The base top was
synthesized the same way into a scratch folder and came out byte for byte
equal to the netlist of run top-4, so the flow is repeatable and the base
netlist of the databases below is the one that the comparison reads.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Logic
     - Buffers
     - Flip-flops
   * - Base top (top-4)
     - 22,176
     - 20,549
     - 1,625
     - 3,475
   * - ECO top (eco-synth)
     - 22,228
     - 20,554
     - 1,672
     - 3,491

The synthesis took 40 s.

2 Register cone diff
====================

scripts/eco_cones.py reads both netlists with the Liberty files of the
kit, the fakeram views and the partitions' slow views, and gives each
register's D and clock cones a signature of cell families, pins and leaf
registers and ports, with buffers passed through and gate names ignored.
Where the signatures agree, the register is unchanged.

ABC maps the patched top_alloc anew, so the first run, on signatures
alone, found 1,013 registers of other structure: 475 in the allocator and
538 in the crossbar, job table and report unit, whose cones run through the
allocator's grant outputs. A copy of all their cones would have added
5,363 cells. Cones of other structure are therefore compared by their
function. Every leaf of the same name gets the same word of 8,192 random
bits in both netlists, in blocks in which a bit is 1 with odds of 1/2 to
1/32 and 1/2 to 31/32, and the words of the D and clock pins are compared.
The result is listed below.

.. code-block:: text

   base registers     3475
   eco registers      3491
   added registers      16
   other structure    1013
   changed cones         8

The 16 new registers are the loss counters (u_alloc.g_engine[0..7].loss[1:0])
and the 8 changed ones are the engines' mask registers
(u_alloc.engine_enable[0..7]), as the patch predicts.

3 Cone copy
===========

The copy builds, for each changed register and new flop, the logic of its D
pin from nets that the base database holds. An ECO net whose word equals
that of a base net, or its inverse, is taken from the base (with an
inverter for the inverse). The rest is built either as a copy of the ECO
netlist's gate or as one AND, NAND, OR or NOR gate of two or three inputs
over nets that exist already (resubstitution), whichever costs fewer
cells. Costs are shared among the cells that use a net (area flow), and
three rounds are run. Each reused base net is looked up in the netlist
that the final stage writes from the base database, by the pin of its
driver, so that nets renamed or buffered by the flow are found. A register,
net or port that the database lacks stops the copy.

Equal words are no proof, and the first copy that passed the random words
failed sign-off's equivalence check at 10 registers (section 5). On every
word, engine 1 was granted whenever its request was up, so the copy had
dropped the loss term of its counter and, through the priority mask,
changed every mask register. Each copied D function is now proved against
the ECO netlist's with Yosys's SAT solver, both cones written over the
same free leaves. A failed proof gives the leaf values that part the two,
they become the first bits of every word, and the copy is planned again.
The kept copy took two rounds: 10 of 24 functions failed in the first,
none in the second. The run takes 7 minutes, 4 of them in the solver.

The tries are listed below.

.. list-table::
   :header-rows: 1

   * - Copy
     - Gates
     - Flip-flops
     - Cells added
     - Proved
   * - Cones of every register of other structure
     - 5,347
     - 16
     - 5,363
     - no
   * - ECO gates, base nets by function
     - 208
     - 16
     - 224
     - no
   * - As above, inverses of base nets by one inverter
     - 189
     - 16
     - 205
     - no
   * - As above, resubstitution with two inputs
     - 133
     - 16
     - 149
     - no
   * - Resubstitution with two or three inputs, area flow
     - 124
     - 16
     - 140
     - no, 10 registers differ
   * - As above, proved with 10 counterexamples (kept)
     - 130
     - 16
     - 146
     - yes
   * - Limit
     -
     -
     - 150
     -

The kept copy takes 11 signals as inverses of base nets and builds 24
gates by resubstitution. The eco_register_gone case (``make
eco-cones-case``) gives the copy a database netlist that has lost the
changed register, and the copy stops with the line below and writes no
edit.

.. code-block:: text

   bad input refused as it must be: ECO CONES FAIL changed register r1$_DFF_P_ is missing from the database

4 ECO stage on the placed top-4 database
========================================

flow/eco_revision.tcl was run on the database of run top-4 after
placement, tree and global route (the only database of the present
netlist that existed then), with the copy written against a netlist of
that database and without detailed routing (ECO_ROUTE=0), since that
database has no wires to keep. Parasitics are estimated from placement.

.. code-block:: text

   DESIGN=ndps_top OUT=<scratch> ECO_START=<top-4>/5_1_grt.odb ECO_EDIT=<copy> ECO_ROUTE=0 THREADS=3 \
     openroad -no_init -exit -threads 3 flow/eco_revision.tcl

The stage starts the incremental global route, creates the 130 gates and
16 flops, rewires the 8 mask registers, and sweeps the gates that only
their old D pins used. Only 2 gates went, because the new D functions
reuse most of the old cones. Each new cell starts at the mean place of the
cells that it shares nets with (on a net of more than eight pins only the
driver counts), moves to the mean of all its neighbours for twelve rounds,
and is legalized with every base cell locked. The legalizer moved no base
cell and displaced the new ones by 13.9 um at most.

Each new flop joins the clock leaf of the nearest allocator flop that
core_clk drives through buffers alone, and follows that flop, or the next
nearest on the same leaf with a successor, in its scan chain, taking the
neighbour's scan enable net. The result is listed below.

.. list-table::
   :header-rows: 1

   * - Engine
     - Clock leaf (loss[0], loss[1])
     - Chain 2 position (loss[0], loss[1])
   * - 0
     - clknet_leaf_50, clknet_leaf_57
     - 107, 94
   * - 1
     - clknet_leaf_50, clknet_leaf_49
     - 114, 206
   * - 2
     - clknet_leaf_56, clknet_leaf_56
     - 47, 58
   * - 3
     - clknet_leaf_56, clknet_leaf_56
     - 50, 51
   * - 4
     - clknet_leaf_56, clknet_leaf_56
     - 49, 59
   * - 5
     - clknet_leaf_56, clknet_leaf_56
     - 48, 60
   * - 6
     - clknet_leaf_61, clknet_leaf_59
     - 267, 131
   * - 7
     - clknet_leaf_50, clknet_leaf_58
     - 105, 177

The leaves are those of the register tree (clknet_leaf_N_core_clk_regs).
Chain 2 holds the allocator and has 268 top flops with the new ones.

Setup into the mask registers and the new flops is listed below, at SS
with placement estimates. The worst path starts at a mask register, runs
through a bank arbiter to the engine's grant (1,367 ps of arrival where
the register needs 1,335 ps) and then through 7 new gates (166 ps) to the
mask register of engine 7. The base had 43.9 ps of slack on the mask
registers in this database, not the 150 ps that the specification's
section 9.4 assumes, and the new logic follows the grant, so the ECO
cannot meet timing here. Hold into the same pins and along the new scan
hops is +17.0 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup slack (ps)
   * - Base, mask registers' D pins
     - +43.9
   * - After the edit
     - -303.9
   * - 60 new cells swapped to SLVT
     - -259.9
   * - 2 new cells upsized, base cells held
     - -245.8

5 Sign-off checks on the placed top-4 pair
==========================================

The sign-off command was run in a scratch clone of the repository whose
build folder held the placed top-4 database as the start
(ndps_top/6_final.odb), the ECO stage's database as the result
(ndps_top-eco/6_final.odb) and the ECO netlist:

.. code-block:: text

   signoff run signoff/ndps_top-eco.toml --only equiv,frozen --out <scratch>

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 40 s
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed, 42 s
           note: compared only with scan_en = 0

Its figures were cells_added 146, cells_removed 2, cells_moved 0 and
cells_resized 0, so the goals of the configuration (150 and 400) hold. The
fill that the stage places is not counted. The copy of 140 cells, before
the proof, failed equiv with "10 of 3491 registers' next states differ
from the synthesised netlist" (the 8 mask registers and engine 1's two
loss counters). The goals check itself could not close, since it also
needs figures of the bench and placement checks, which were not run.

6 Route test on the routed slice
================================

No routed top of the present netlist was at hand, so the stage's route
and the final stage were tried on the routed slice of run close-1
instead, with an edit written by hand that puts a NAND gate and an
inverter, together a buffer, in front of one register's D pin
(u_coarse.angle[10]). The function is unchanged, so the test shows the
route alone.

.. code-block:: text

   DESIGN=ndps_slice OUT=<scratch> ECO_START=<close-1>/6_final.odb ECO_SPEF=<close-1>/6_final.spef \
     ECO_EDIT=<edit> THREADS=3 openroad -no_init -exit -threads 3 flow/eco_revision.tcl
   DESIGN=ndps_slice OUT=<scratch> THREADS=3 openroad -no_init -exit -threads 3 flow/final.tcl

The stage freed the wire of the one changed net and routed the two new
ones. The detailed route left 89 violations after its first pass, which
took 13 minutes and went over the whole block, and none after the fifth
(89, 89, 89, 2, 0). It did not stop with DRT-1231, so the retry was not
exercised. The stage took 37 minutes at three threads. The final stage
wrote the database, DEF, netlist and SPEF, and the GDS streamed without an
error (32.8 MB, as the base's). The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice (close-1)
     - After the test edit
   * - Cells added, removed, moved
     -
     - 2, 0, 0
   * - Setup slack at the edited register (ps)
     - +346.2
     - +317.5
   * - Final setup WNS (ps)
     - -3.7
     - -4.8
   * - Final hold WNS (ps)
     - -5.2
     - -13.5

The route moved other wires as well, and hold fell by 8.3 ps elsewhere in
the slice, so the stage needs a hold repair after its route before a
sign-off run. The first pass goes over the whole block however small
the edit, and its time at the top was not measured.

7 Not done on top-4
===================

The routed top-5 database did not appear in that round (its detailed
route was stopped), and a detailed route of the top-4 database at three
threads would have taken over two hours, so it was stopped after 50
minutes. Therefore the ECO route, the final stage and ``make eco-layout``
with its GDS were not run on top-4, and no sign-off check other than
equiv and frozen was run on that pair. The setup miss on the mask
registers stands until a base with the specification's margin on the
allocator loop is routed, and the hold loss that the slice test shows
after the route has no repair in the stage yet.

8 ECO stage on the routed top-8 database
========================================

The stage was run on the routed base of run top-8 (top-7's detailed
route and the first ECO round; closure record, fourth round), with the
patched top synthesized by ``make eco-synth`` and the copy written by
scripts/eco_cones.py against top-8's netlist (ECO CONES PASS, 146 cells
added), six threads, the flow of commit eed6dd3. The first two runs read
top-8's SPEF and stopped in the timer (closure record, fourth round,
section 5); the third timed on placement estimates and ran through. Its
report (eco_revision.rpt):

.. code-block:: text

   cells_added              146
   cells_removed            2
   cells_moved              0
   cells_resized            0
   nets_rerouted            225
   slvt_swaps               47
   new_cells_resized        5
   setup_base_ps            105.9
   setup_edited_ps          -268.2
   setup_swapped_ps         -212.5
   setup_resized_ps         -184.7
   hold_ps                  4.4

The 16 loss counters joined clock leaves 45, 47, 48, 49 and 55 of the
register tree and chain 2 (268 top flops). The base had +105.9 ps into
the mask registers on placement estimates (the specification's section
9.4 assumes 150 ps), and the new logic follows the grant, so the edit
left -268.2 ps, and swaps and sizing of the new cells alone brought it to
-184.7 ps. The ECO route of the 225 changed nets (ten iterations) reported 3,387
violations after its first pass and 29 at its end: 13 spacings
between wire ends and the north edges of u_search and u_slice1, the kind
that top-8's base keeps 9 of, and 16 between nets.

9 Sign-off checks on the routed top-8 pair
==========================================

The sign-off command was run from a clone of commit 6de67b4 whose build
folder held top-8 as the start (ndps_top/6_final.odb) and the stage's
result as ndps_top-eco, five jobs:

.. code-block:: text

   signoff run signoff/ndps_top-eco.toml -j 5 \
     --only equiv,frozen,placement,parasitics,electrical,slack,routing,lvs,clocks --out <scratch>

   PASS  equiv        6 of 6 items passed, 130 s
   PASS  placement    4 of 4 items passed, 141 s
   PASS  frozen       5 of 5 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 236 s
   FAIL  electrical   1 of 13 items passed: slew/func/SS 845 pins over (base 710),
                      worst u_jobs.g_row[0].u_gate.u_icg/SE 1.416 ns; capacitance
                      16 pins over, worst eco_8/Y 70.77 fF (at most 23.04),
                      eco_64/Y 92.77 fF (at most 46.08)
   FAIL  slack        24 of 30 items passed: setup/func/SS -1.7598 ns,
                      u_alloc.engine_enable[2] to u_alloc.engine_enable[5], 570 of
                      7745 endpoints miss; output_setup scan_out[1] -0.46577 ns
   FAIL  clocks       14 of 16 items passed: slew/func/TT 60.043 ps (at most 60) at
                      u_alloc.g_engine[4].loss[0]/CLK, 2 of 3491 pins over
   FAIL  routing      4 of 11 items passed, 652 s: 30 violations, among them 9
                      shorts on M2 and M3 between allocator nets at x 103 to 121 um,
                      y 185 to 189 um (bank_grant[114] and net1870, and more), and
                      15 M3 spacings, the base's 9 at the partitions' north edges
                      among them
   FAIL  lvs          6 of 7 items passed, 1388 s: 6 shorts, engine_code[4] to
                      net2793, bank_grant[85] to net2800, bank_grant[114] to net1870,
                      and more (the route's shorts)
   SIGNOFF FAIL ndps_top-eco (not signed off): 4 passed; failed: routing, lvs,
                slack, clocks, electrical

The new cells are sized and timed in the stage on placement estimates,
which read -184.7 ps into the mask registers; with the final stage's
extraction sign-off reads -1,759.8 ps there. The new gates drive the
wires of the base nets that they reuse and the wires to the eight mask
registers across the allocator, with no buffer (the stage leaves
buffering out, since a buffer on a net that a held cell reads stops
repair): eco_8, an INVx1, drives 70.8 fF. Two loss counters on their
joined leaf come out at 60.043 ps of clock slew at TT. DRC, gate-level
simulation, mutants and the whole run of the ECO revision were not run
in this round.

``make handoff HANDOFF_REBUILD=0`` then gathered both revisions, the ECO
revision being this database (124 of 124 files, manifest on the files of
commit 72e003f). Its flat timing of the ECO revision reads setup
-1,760.1 ps at SS and hold -30.7 ps at FF (func), and its ECO trace
passes (no conflict-free run differs from the base).

10 Placement of the new cells, and the form of the rule, on top-10
==================================================================

The stage was tried on top-10's database after its first ECO round
(closure record, fifth round, section 5), without the route
(ECO_ROUTE=0), two threads, placement estimates. Each try synthesized the
patched top with flow/synth.tcl and wrote the copy with
scripts/eco_cones.py against top-10's netlists. The base reads +85.9 ps
into the mask registers there.

Two faults of the stage showed on the path report. The last new gate of
each mask register (eco_15, a NOR3, for u_alloc.engine_enable[1]) was
placed at the mean of its neighbours, tens of um from the register, so the
base gate that drives it (_24555_, 15.0 fF) and the new gate (13.3 fF)
each drove a long wire. And the new gates that read a mask register's
output hung on its QN net directly, which then drove 12 pins and 20.9 fF
with a slew of 224 ps, and the launch of the allocator loop itself became
84 ps slower. The stage now places a new gate that drives a rewired
register's D pin at that register, and new loads on a base register
output with less than 200 ps of setup slack read it through a buffer of
their own, placed beside the register (commit 5c0d2f0).

Three forms of the rule were tried. The committed form (the specification,
section 9, as first written) forms the starved flag from the grant through
the count and the capture term; a registered form took the flag from the
count and mask registers alone; the third-loss form tests a loss in this
cycle with a count of 2 or 3 and applies the capture term only at the mask
register. The figures are listed below (the register-read buffers are
among the cells added).

.. list-table::
   :header-rows: 1

   * - Form, stage
     - Cells added
     - Setup into the mask registers (ps)
   * - Registered, before the placement fix
     - 108
     - -80.1 edited, -42.0 after 4 SLVT swaps and 1 resize
   * - Registered, last gates beside their registers
     - 108
     - +1.8
   * - Registered, and buffered register reads (9)
     - 117
     - +71.3
   * - Third-loss, both fixes (8 buffers)
     - 125
     - -108.1 edited, +1.6 after 7 SLVT swaps and 6 resizes

The registered form meets timing with margin, but the model made job_order
1 searches about half again as long (worst-case report time 99,030 cycles
against 66,345 for the committed form), because an engine reaches a count
of 3 in the cycle in which round robin grants it anyway, and the next
cycle then holds every other engine. It was dropped. In the third-loss
form the worst path runs from the grant through seven new gates of the
synthesized netlist (300 ps), where an OR of eight terms and the mask
gate would need four; the stage's SLVT swaps and sizing bring it to
+1.6 ps on estimates.

11 Layout of the third-loss form on top-10 (eco-10)
===================================================

The third-loss form (commit 7ecbe3a) was synthesized with flow/synth.tcl,
copied against top-10's netlists after its first ECO round (ECO CONES
PASS, 117 cells: 101 gates and 16 flops) and laid out on that database
with the revision stage of commit 5c0d2f0, five threads. That database
was the base at hand when the run started; top-10's second ECO round
ended later. The route took 1 h 15 min and ended clean (2,137, 822, 704,
246, 67, 39, 13, 13 and 0 violations in its passes). Time ran short for
the repair round that eco.mk puts after the route, so the final stage
was run on the stage's own database (5_3_eco).

.. code-block:: text

   cells_added              125
   cells_removed            4
   cells_moved              0
   slvt_swaps               7
   new_cells_resized        6
   setup_base_ps            85.9
   setup_edited_ps          -108.1
   setup_resized_ps         1.6
   [INFO FLW-0051] final setup WNS -285.4 TNS -3397.2, hold WNS -9.2 TNS -9.2 ps

Sign-off ran with --only from a clone of commit 64554ec whose build held
top-10's first round as the start and eco-10 as the revision, three jobs:

.. code-block:: text

   PASS  size, equiv, placement, frozen, parasitics, routing
   FAIL  electrical   slew/func/SS: 34 pins over; worst eco_66/C 0.5242 ns
   FAIL  slack        setup/func/SS: -0.28541 ns, u_alloc.engine_enable[7] to
                      u_alloc.engine_enable[1]; 66 of 7793 endpoints miss;
                      hold/func/FF: -0.009164 ns, u_alloc.g_engine[0].loss[1] to
                      u_xbar.g_engine[3].line_valid[0]/SI, 1 endpoint
   FAIL  clocks       port_skew/func/SS/core_clk: 0.082229 ns (at most 0.052085),
                      u_xbar.g_engine[4].line_bank[2][3], the base's first round

The estimates of the stage held the mask registers at +1.6 ps; the
extracted wires read -285.4 ps. The worst path runs through seven new
gates after the grant, as the synthesized netlist has them, and the new
gates' inputs on the long nets of the allocator reach 524 ps of slew
(eco_66/C), which slows them further. The base paths out of the mask
registers lost up to 69 ps as well (engine_enable[1] to engine_addr[14]),
through the router's changes beside the new wires. The clock skew item is
the base's own miss after its first round, which its second round
cleared.

The repair round (eco.tcl as round 2 on the extracted revision, four
threads, OUT set to a copy of the revision's folder) was then started on
the same database. Its repairs inserted 17 buffers for long wires and 22
hold buffers (setup +1.4 ps and hold +15.0 ps on the SPEF and
estimates), 164 cells added in all against the limit of 150. Its route
ended clean after 1 h 30 min (2,943, 418, 320, 38, 11, 11 and 0
violations), and the final stage read setup -86.4 ps and hold +11.0 ps
(eco-10r). Sign-off ran with --only slack,electrical,frozen on it (files
of commit c73d362, three jobs):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   FAIL  slack        29 of 30 items passed: setup/func/SS -0.086383 ns,
                      u_alloc.engine_enable[1] to u_alloc.engine_enable[2];
                      8 of 7793 endpoints miss; hold passes at every corner
   FAIL  electrical   slew/func/SS 5 pins over, worst
                      u_xbar.g_engine[5].west_data[17]/D 0.361 ns (the base's
                      pins), _38753_/Y 0.3291 ns

The round cut the setup miss from -285.4 ps to -86.4 ps and cleared the
new gates' slews and the hold miss, but its 39 cells put the cells added
at 164 against the limit of 150, and the port-register skew and slew
pins are the first-round base's. Its other checks were not run. DRC, gate-level simulation, IR
drop and the whole run of the ECO revision were not run on eco-10; LVS
passed (7 of 7 items, --only).

12 Kept nets and the speed map (eco-11)
=======================================

In eco-10 the worst path ran from the grant through seven new gates, and
the repair round's 39 cells put the revision over its limit of 150 added
cells. Two causes were read from the cone copy. ABC's area script maps
the patched top with the whole period as its target, so it chained the
OR of the eight starved flags behind the grant, and it merged the mask
term into each register's next-state logic, so the copy rebuilt much of
that logic instead of reusing the base gates. The repair round's hold
buffers sat mostly on the scan hops that the new flops made into flops of
other clock leaves, and most of its long-wire buffers on base nets that
the new gates had lengthened.

The forms below were synthesized and copied against top-10 after its
second ECO round. The levels are counted in the copy from the nearest
engine_grant net to each mask register's D pin.

.. list-table::
   :header-rows: 1

   * - Patch, map
     - New gates
     - Cells added by the copy
     - Gate levels after the grant
   * - Committed third-loss form, area script (eco-10, first round's base)
     - 101
     - 117
     - 6 to 7
   * - Base next state, starved flags and their OR kept, area script
     - 112
     - 128
     - 6 to 7
   * - Base next state kept, area script
     - 99
     - 115
     - 7 to 8
   * - Base next state kept, speed script
     - 111
     - 127
     - 3 to 4
   * - All three kept, speed script
     - 97
     - 113
     - 3 to 4

A shorter delay target (-D 500) with the area script gave the same
netlist, since that script takes no target. The last form was committed
(commit d5d57c3). The patch keeps the three nets with a keep attribute,
and eco.mk maps the patched top with SYNTH_ABC_SCRIPT=speed. Alone
against the base allocator the patch now adds 104 gates and 16 flops
(make eco-size), since the kept nets stop the mapper from sharing logic
across them. make eco-function passes on it
(eco-alloc 6 of 6, eco-bench 12 of 12, eco-port-trace with no
conflict-free run differing), and sign-off's function checks on the ECO
design (lock, design, bench 16 of 16, coverage, mutants, files of commit
6108067) pass with six survivors, none of them in the new logic.

The revision stage also changed. A new flop now goes first behind a chain
flop of its own leaf whose successor is on that leaf too, and the repair
round sizes drivers up before repair_design (ECO_UPSIZE_FIRST=1). A
sort option that Tcl lacks stopped the first try after the gates were
placed (commit 6108067).

13 Layout on top-10 after its third ECO round (eco-11, eco-11r)
================================================================

The committed form was copied against top-10 after its third ECO round,
the base of the top's whole run, and laid out with the revision stage of
commit 6108067 (four threads). The copy added 97 gates and 16 flops, and
the stage read 8 register outputs through buffers of their own (121 cells
added). The stage's figures on placement estimates follow.

.. code-block:: text

   [INFO FLW-0120] worst setup slack into the ECO registers -54.7 ps
   [INFO FLW-0125] 3 new cells to SLVT, worst setup slack into the ECO registers -41.5 ps
   [INFO FLW-0126] 4 new cells resized, worst setup slack into the ECO registers -20.8 ps
   [INFO FLW-0121] 230 nets changed, 109 routed wires freed

The route took 1 h 24 min and ended clean (2,584, 650, 560, 137, 24, 4, 4
and 0 violations), and the final stage on it (eco-11) read setup -193.5
ps and hold +13.0 ps. Sign-off ran with --only on it (files of commit
f07396c, three jobs). Size, equivalence, placement, frozen, parasitics,
routing and clocks passed. The other results are listed below.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 32 pins over; worst eco_67/C 1.222 ns;
                      capacitance: _37580_/Y 74.47 fF (at most 46.08)
   FAIL  slack        setup/func/SS: -0.19352 ns, u_alloc.engine_enable[6]
                      to u_alloc.engine_enable[3]; 143 of 7793 endpoints miss
   FAIL  lvs          u_slice2 and u_slice3 not at their places in the GDS

The slews and most of the setup miss have one cause. _37580_ is an INVx1
that inverts u_reset.top_rst_q, and the copy took its output as the reset
term of the new loss counters and mask gates, so that one small driver
gained long wires into the allocator (1.2 ns of slew at the new gates'
inputs) and its own loads on the xbar's line registers were slowed (-168
ps from u_reset.top_rst_n). The LVS failure is the hand-run GDS script's:
a test without quotes left the partitions' LEFs out for the folder name
ndps_top-eco, so the two flipped slices were streamed without their
width's offset. eco.mk's GDS rule was not affected. eco-11's GDS was
written again with the script corrected, and LVS was not run on it again.

The repair round of eco.mk (ECO stage as round 2, clock tree kept, drivers
sized up ahead of repair_design, eight threads) was run on eco-11 as
eco-11r. It sized four drivers up (_37580_ and _27278_ to INVx13, still
over the limit on their wires), inserted 10 buffers in 21 nets and 2 hold
buffers (22 in eco-10r, whose new flops sat before flops of other
leaves), and rerouted 302 nets. Its route ran ten passes in 52 min
(2,578, 390, 272, 19, 9, 9 and then 4 violations), ending on four M3
spacings at u_slice1's north edge beside new and changed nets. Its final
stage reads setup -9.5 ps (TNS -24.8 ps) and hold +14.6 ps, with 19 slew
pins over the limit (worst eco_27/C 880 ps). Sign-off ran with --only on
it (files of commit f07396c, four jobs).

.. code-block:: text

   PASS  size, equiv, placement, frozen, parasitics, clocks, lvs
         frozen: cells_added 133, cells_removed 10, cells_moved 63,
         cells_resized 103
   FAIL  slack        setup/func/SS: -0.009534 ns, u_alloc.engine_enable[1]
                      to u_alloc.engine_enable[2]; 8 of 7793 endpoints miss
   FAIL  electrical   slew: 19 pins over at every corner; worst eco_27/C 0.8801 ns
   FAIL  routing      rules/Metal_Spacing/M3: 4, _01722_ and eco_net_15
                      against u_slice1

.. list-table::
   :header-rows: 1

   * - Item
     - eco-10r (first round's base)
     - eco-11 (third round's base)
     - eco-11r
   * - Cells added
     - 164
     - 121
     - 133
   * - Setup at SS, final stage
     - -86.4 ps
     - -193.5 ps
     - -9.5 ps
   * - Hold at FF, final stage
     - +11.0 ps
     - +13.0 ps
     - +14.6 ps
   * - Router violations
     - 0
     - 0
     - 4
   * - Slew pins over 320 ps at SS
     - 5 (the base's)
     - 32 in sign-off
     - 19 (final stage)

The next fix follows from the cause. A new gate that reads a base net
whose driver is small and far from it must read it through a buffer of
its own beside the new gates, as the register reads already do, and the
reset term can then be shared by all new gates from one such buffer. A
third round of the ECO stage would put strips beside u_slice1's north
edge for the four spacings (eco_macro_edge_round). Neither was run.

14 Nearer copies and far reads (eco-12, eco-13)
===============================================

The revision stage now looks at every input of a new gate whose net's
base driver stands more than 25 um away (ECO_READ_REACH). Such an input
first moves to the nearest copy of the same signal, a net that the base
drives from the original one through buffers alone, if that copy's
driver stands nearer, has at most 24 pins and at least 20 ps of setup
slack (FLW 130, commit 3b9ceba). On top-10's third round this moved 24
inputs, 20 of them the reset terms that eco-11 had hung on
u_reset.top_rst_q and _14088_ (up to 136.6 um away) to copies of the
base's reset tree 2.8 to 38.0 um from them; 15 inputs on ten nets had no
nearer copy. No cell is added by it.

Run eco-12 laid the revision out with that step alone on top-10's third
round (eight threads; cone copy and edit of eco-11). The stage read
-12.7 ps on estimates into the ECO registers, the stage with its route
took 1 h 4 min and the route ended clean (2,405 to 0 in nine passes), and the final stage on it
read setup -233.9 ps with 14 pins over the slew limit, now on base nets:
the NAND2x1 _21646_ drove a new gate's long wire (15.5 fF, 216.5 ps of
slew, 180.9 ps of delay), and the register u_alloc.active_near[1] drove
its new loads at 422.6 ps. eco.mk's repair round on it (eco-12r) sized
two drivers up ahead of repair_design, inserted 7 buffers and 3 hold
buffers, resized 111 cells (89 by threshold voltage) and rerouted 233
nets in 1 h 1 min; its route ended clean (1,816 to 0 in eight passes),
and its final
stage reads:

.. code-block:: text

   [INFO FLW-0051] final setup WNS -52.0 TNS -52.0, hold WNS 14.8 TNS 0.0 ps
   -52.0  u_alloc.engine_enable[5] -> u_alloc.engine_enable[3]  (23 levels; _21646_ 162.2 ps,
          then eco_31, eco_33, eco_34, eco_38, eco_40)
    -0.1  u_alloc.engine_enable[5] -> u_alloc.g_engine[7].loss[0]
   no pin over the slew limit; router violations 0

Against eco-11r the slews and the router violations are gone, and setup
is worse on one endpoint. The input left far is the cause: a base gate
drove the new gates' wire itself. The stage therefore also reads each
remaining far input through a BUFx4 of its own beside the base driver,
which then drives the new gates' wire alone, and sizes a register-read
buffer with such loads up to BUFx4 (FLW 131, commit 3b9ceba). On the
third round's base this added 8 buffers and sized 3 register-read
buffers up.

Run eco-13 laid the revision out with both steps on top-11, the base
after its fourth ECO round (cone copy made again against top-11's final
netlist; revision stage of commit 3b9ceba, eight threads, beside the
top's sign-off run). The stage's lines follow.

.. code-block:: text

   [INFO FLW-0115] 97 gates and 16 flops created, 8 registers rewired
   [INFO FLW-0116] 10 gates swept
   [INFO FLW-0130] 24 new gate inputs read a nearer copy of their base net, 15 left far
   [INFO FLW-0128] 8 register outputs read by the new gates through a buffer
   [INFO FLW-0131] 8 far base nets read through a buffer beside their driver, 3 register-read buffers sized up
   [INFO FLW-0126] 3 new cells resized, worst setup slack into the ECO registers 3.1 ps
   [INFO FLW-0121] 244 nets changed, 115 routed wires freed

The stage took 1 h 13 min with its route (2,476 to 0 in nine passes). The
final stage on it read setup -153.8 ps (engine_enable[6] to
engine_enable[3]) with 11 pins over the slew limit, among them
u_alloc.g_engine[7].point_valid's output at 539.2 ps. eco.mk's repair
round (eco-13r) sized two drivers up ahead of repair_design, inserted 7
buffers and 4 hold buffers, resized 113 cells (95 by threshold voltage)
and rerouted 266 nets in 48 min (1,992 to 0 in five passes). Its final stage reads:

.. code-block:: text

   [INFO FLW-0051] final setup WNS -12.6 TNS -63.9, hold WNS 15.0 TNS 0.0 ps
   -12.6  u_reset.top_rst_n -> u_xbar.rd_req_valid[7]   (place2303 27.2 fF, place2299 30.8 fF,
          106.6 ps; -7.8 to -5.6 ps on rd_req_valid[5], [4], [0], [2])
   allocator loop, worst path into the ECO registers  +33.5 ps
   no pin over the slew limit; router violations 0

The allocator paths through the new mask gates now pass; the misses are
on base paths of the reset tree, whose copies (place2298, place2299 and
their neighbours) took the new gates' reset inputs. The stage's guard of
20 ps at a copy's output is read on placement estimates, and the repair
round's estimate before its route read +4.4 ps; the routed wires of the
266 rerouted nets took it to -12.6 ps. A second repair round on the
routed parasitics, as the base's rounds did, or a tighter guard on the
copies was not run.

Sign-off ran with --only on eco-13r (files of commit ae67bd2, six jobs):

.. code-block:: text

   PASS  size, equiv, parasitics, electrical, placement, frozen, clocks,
         routing, lvs
         frozen: cells_added 140, cells_removed 10, cells_moved 58,
         cells_resized 90
   FAIL  slack   setup/func/SS: -0.012585 ns, u_reset.top_rst_n to
                 u_xbar.rd_req_valid[7]; 14 of 7793 endpoints miss, by
                 0.06387 ns in all
   SIGNOFF FAIL ndps_top-eco (not signed off): 9 passed; failed: slack

DRC, IR drop, gate-level simulation and a whole run were not made on it.

``make handoff HANDOFF_REBUILD=0`` then gathered all 124 files of both
revisions on a clean clone of commit 426d04a (base: close-5, the search
partition's close-1 and top-11; ECO revision: eco-13r). Its flat timing
reports read, at SS in the functional mode, -4.3 ps for the base
(scan_out[12]) and -13.4 ps for the ECO revision (the reset paths into
u_xbar.rd_req_valid; u_search's output -2.5 ps); hold and the shift mode
pass in both. Its port traces pass: 10 of 10 runs identical to the
frozen RTL, and no conflict-free run of the ECO revision differs from
the base.

15 Second repair round and the threshold swap (eco-13s)
=======================================================

eco-13r's misses were the base's reset paths into u_xbar.rd_req_valid,
whose wires the repair round had timed as unrouted (section 14). make's
recipe for the ECO revision now runs the same repair round a second
time, on the first one's extraction (ECO stage round 3, 5_5_eco), and
then the base's threshold swap for the allocator loop (closure record,
sixth round, section 2) before its final stage. Run eco-13s took
eco-13r's 5_4_eco through both (eight threads for the round, files of
commit 31c8258 with the round's make rule as in commit 2799989; four
threads for the swap, commit aab934a, with the search partition's
search-5 views):

.. code-block:: text

   [INFO FLW-0140] 0 drivers sized up for slew ahead of repair_design
   setup repair   -12.6 ps (23 endpoints, u_xbar.rd_req_valid[7]) -> +4.6 ps,
                  4 cells resized (2 up, 2 to SLVT), 2 pin swaps; no hold violation
   [INFO FLW-0091] 11 nets rerouted, 0 router violations read
   route          320, 48, 42, 21, 5, 5 and 0 violations (round with its route 52 min)
   final stage    setup -2.2 ps (u_alloc.engine_enable[1] -> engine_enable[5]),
                  hold +15.0 ps; reset paths +19.4 ps

   [INFO FLW-0155] before the swap: allocator loop 33.5 ps, setup -2.2 ps, hold 15.0 ps
   [INFO FLW-0156] loop pass 1 to 4: 263, 18, 13 and 23 cells swapped; allocator loop 134.7 ps
   [INFO FLW-0157] 317 cells swapped to SLVT; allocator loop 134.7 ps (target 155 ps),
                   hold 10.3 ps (15.0 before)
   [INFO FLW-0051] final setup WNS 11.7 TNS 0.0, hold WNS 10.3 TNS 0.0 ps

The mask-register path that the route left 2.2 ps short shares its
cells with the loop's paths and passed after the loop passes, so the
stage's pass over the whole design's setup margin found no path under 5
ps. The revision's loop reads +134.7 ps after the swap: its new loss
counters and mask gates lie on it, which is what the base's margin was
kept for. eco-13s was laid out on top-11 before the base's swap (the
base's swap came after it), so that in make's order, which lays the
revision out on the swapped base, the base's 380 cells would already be
SLVT when the revision's rounds run; the revision's own swap took 317.

Sign-off ran whole with --record on eco-13s (files of commit aab934a,
with the pending row of its slack taken out; four jobs, beside the top's
whole run; DRC ended last, after 5,427 s), and its levels and power
checks again with --record beside the partitions' runs:

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, frozen, placement, macros, grid, routing,
         power, ir, drc, lvs, corners, parasitics, slack, clocks,
         electrical, sdc, constrained, exceptions, goals
   OPEN  levels (the search partition's run)
   frozen   cells_added 140, cells_moved 59, cells_removed 10, cells_resized 308,
            nets_rerouted 1,026 against top-12; clock tree, ports, pins and
            outline unchanged
   slack    setup/func/SS +11.7 ps  u_alloc.engine_enable[0] -> engine_enable[3]; hold +10.3 ps
   figures: setup_slack_ns=0.011724 hold_slack_ns=0.010255 power_mw=151.59
   SIGNOFF OPEN ndps_top-eco (not signed off): 29 passed; open: levels

The resized cells count the threshold swaps too: top-12 took 380 cells
to SLVT and eco-13s 317, so the cells that one of them swapped and the
other did not differ between the two databases. ``make handoff
HANDOFF_REBUILD=0`` on a clean clone of commit aab934a gathered all 124
files of both revisions (base close-5, search-5 and top-12; ECO revision
eco-13s). Its flat timing reports pass in both: at SS in the functional
mode +6.8 ps for both, at FF +0.2 ps (base) and +0.2 ps (ECO revision),
in the shift mode +113.6 and +5.7 ps (base) and +113.6 and +5.6 ps (ECO
revision). Its port traces pass: 10 of 10 runs identical to the frozen
RTL, and no conflict-free run of the ECO revision differs from the base.

16 The revision on the search-start mend's base (eco-14)
========================================================

Run eco-14 laid the revision out on top-13's final, the base of the
search-start mend's RTL (closure record, seventh round, section 4), in
the clone that made top-13 (files of commit f4cd05e, eight threads).
The revision's RTL is the patch on the current RTL; top_alloc, which
the patch changes, is the same as before the mend. make's recipe ran
from the cone copy to the GDS in 1 h 37 min:

.. code-block:: text

   ECO CONES PASS 119 cells added                      (19 min, against top-13's final netlist)
   [INFO FLW-0115] 103 gates and 16 flops created, 8 registers rewired
   [INFO FLW-0116] 1 gates swept
   [INFO FLW-0130] 30 new gate inputs read a nearer copy of their base net, 38 left far
   [INFO FLW-0128] 8 register outputs read by the new gates through a buffer
   [INFO FLW-0131] 22 far base nets read through a buffer beside their driver, 6 register-read buffers sized up
   [INFO FLW-0120] worst setup slack into the ECO registers -26.8 ps
   [INFO FLW-0125] 1 new cells to SLVT, worst setup slack into the ECO registers -20.3 ps
   [INFO FLW-0126] 5 new cells resized, worst setup slack into the ECO registers 6.0 ps
   [INFO FLW-0121] 273 nets changed, 124 routed wires freed
   route          3,139, 744, 668, 196, 28, 1 and 0 violations (22 min)
   repair round 1 setup +7.0 ps, hold +15.0 ps after repairs (39 hold buffers, 37 cells resized);
                  175 nets rerouted, 0 violations
   repair round 2 setup +8.7 ps, hold +15.0 ps after repairs (2 hold buffers, 32 cells resized);
                  85 nets rerouted, 0 violations
   [INFO FLW-0155] before the swap: allocator loop 55.8 ps, setup -16.9 ps, hold 15.0 ps
   [INFO FLW-0157] 270 cells swapped to SLVT; allocator loop 99.3 ps (target 155 ps), hold 9.9 ps (15.0 before)
   [INFO FLW-0051] final setup WNS 12.0 TNS 0.0, hold WNS 9.9 TNS 0.0 ps

The swap's loop passes took the revision's loop from +55.8 to +99.3 ps,
short of the base's 155 ps target (FLW-0158): the base keeps that margin
for the ECO, whose new gates lie on the loop, and the revision's own
paths need only meet timing. Its pass over the whole design's setup
margin then took the two paths under 5 ps (-16.9 ps) to +12.0 ps. A
trial of the revision stage on top-13's first ECO round, before the
base's threshold swap (same files, six threads, not a deliverable), had
read -97.8 ps into u_alloc.engine_enable[6] after its repairs, on a loop
path whose cells were still LVT; on the swapped base the stage starts at
-26.8 ps.

``make scan-shift-chip-eco`` shifted all 16 chains of the revision's
whole chip (2,153 cycles) from its own top netlist.

Sign-off ran whole with --record on eco-14 (files of commit f4cd05e,
five jobs, beside top-13's whole run):

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, frozen, placement, macros, grid, routing,
         power, ir, drc, lvs, corners, parasitics, slack, clocks,
         electrical, sdc, constrained, exceptions, levels
   FAIL  goals   cells_added 195 (at most 150); cells_moved 33 (at most 400)
   frozen   clock tree, ports, pins and outline unchanged against top-13
   slack    setup/func/SS +12.0 ps  u_alloc.engine_enable[7] -> engine_enable[6]; hold +9.9 ps
   figures: setup_slack_ns=0.012016 hold_slack_ns=0.009908 power_mw=151.74 cell_area_um2=3488.4
   SIGNOFF FAIL ndps_top-eco (not signed off): 29 passed; failed: goals

The revision adds 195 cells to the base: the cone copy's 119 (103 gates
and 16 flops), 30 buffers of the revision stage (8 on register outputs
that the new gates read, 22 beside the drivers of far base nets) and 46
of the repair rounds (5 for slew, 39 and 2 for hold). eco-13s added 140
on the previous RTL's base, with 8 far-net buffers. The first repair
round's log shows no hold miss before it: hold WNS +9.4 ps (at
u_alloc.engine_addr[16]/SI), which its repair took to +15.0 ps, the
stage's hold margin, with 39 buffers at 37 endpoints. Those are base
paths that the base's threshold swap left at +9.2 ps; eco-13s was laid
out before its base's swap, when such paths stood at the margin. Without
those buffers the revision would add 154 cells, still over the goal, so
the far-net buffers (22, against 8 in eco-13s) count too; they were not
traced to their nets here. No run with fewer cells was made; the item is
a row of the pending list.

17 Repair margin and far reads (eco-15, a trial on top-13)
==========================================================

Two causes of eco-14's 195 cells were mended in the flow:

- The revision's repair rounds run flow/eco_revision_repair.tcl, which
  sets the level's hold margin to ECO_HOLD_MARGIN and then runs the
  base's ECO stage. eco.mk writes the margin from the base's final timing
  report: its hold WNS less 1 ps, at most the level's 15 ps. On top-13
  (hold +9.2 ps) that is 8.2 ps. The base's own rounds are unchanged.
- A far read gets a BUFx4 beside its driver only where, on the placement
  estimate made after the new gates' last move, a new gate's pin sees
  more than 160 ps of slew (half the library's 320 ps limit) or the
  driver has less than 80 ps of setup slack (ECO_FAR_SLEW, ECO_FAR_SLACK).
  The reasons are listed in reports/eco_revision_copies.rpt. In eco-14 the
  nearer copies' gates had moved after their inputs were chosen, so that
  14 of the 22 buffered far reads were on copies that the stage had
  picked for being near.

Run eco-15 laid the revision out with these scripts on top-13's final,
in a clone whose partition views and stage keys were those of top-13
(files of commit 441818d with flow/eco_revision.tcl of commit 11dd5f9 and
flow/views.tcl of commit 9aab123, six threads). It is a trial: the base
is laid out again on the derated views (timing correlation record,
section 8), and the revision is then laid out on that base. make's
recipe ran from the revision stage to the GDS in 1 h 3 min:

.. code-block:: text

   [INFO FLW-0115] 103 gates and 16 flops created, 8 registers rewired
   [INFO FLW-0130] 30 new gate inputs read a nearer copy of their base net, 38 left far
   [INFO FLW-0128] 8 register outputs read by the new gates through a buffer
   [INFO FLW-0131] 9 far base nets read through a buffer beside their driver, 13 read from it directly, 6 register-read buffers sized up
   [INFO FLW-0126] 4 new cells resized, worst setup slack into the ECO registers 5.8 ps
   route          2,907, 768, 710, 171, 38, 12, 6, 6 and 0 violations
   repair round 1 hold repaired up to 8.2 ps; 5 slew buffers, no hold miss, 41 cells resized;
                  setup +5.3 ps, hold +10.1 ps; 109 nets rerouted, 0 violations
   repair round 2 no buffer, no hold miss, 76 cells resized; setup +15.7 ps, hold +10.1 ps;
                  187 nets rerouted, 0 violations
   [INFO FLW-0157] 251 cells swapped to SLVT; allocator loop 130.3 ps (target 155 ps), hold 9.3 ps (10.1 before)
   [INFO FLW-0051] final setup WNS 11.4 TNS 0.0, hold WNS 9.3 TNS 0.0 ps

An earlier start of the same trial at a slew bound of 120 ps buffered 15
far reads and kept 7; six of the 15 read 121 to 149 ps of slew with 114
to 513 ps of setup slack. Of the 9 buffered at 160 ps, 7 read over 160 ps
(up to 231 ps) and 2 had under 80 ps of setup slack (+28.1 and -26.1 ps).
A start before that stopped in the revision stage with EST-0104
(inconsistent parasitics state) at an estimate made after insert_buffer;
the far reads are now judged on the estimate made before the
register-output buffers, after which the new gates do not move.

The sign-off command's frozen and goals checks on eco-15:

.. code-block:: text

   signoff run signoff/ndps_top-eco.toml --only frozen,goals --out <scratch>
   PASS  frozen       5 of 5 items passed
   goals  cells_added 141 (at most 150): pass; cells_moved 50 (at most 400): pass
          (the goals on bench and die figures could not be judged in a run of these two checks)

The revision adds 141 cells: the cone copy's 119, 8 register-read
buffers, 9 far-read buffers and 5 slew buffers of the first repair round.

Sign-off then ran whole on eco-15 (without --record, six jobs, in the
same clone, with the partitions' and top-13's whole runs copied in):

.. code-block:: text

   PASS  lock, size, structure, design, parasitics, electrical, placement, slack, equiv,
         crossings, frozen, corners, grid, rtl, constrained, clocks, exceptions, sdc,
         routing, bench, power, macros, coverage, gatesim, ir, mutants, lvs, drc,
         levels, record
   FAIL  goals   4 of 5 items passed: nothing fails under the pending row
                 ndps_top-eco:goals:cells_added: remove the row
   figures: setup_slack_ns=0.011369 hold_slack_ns=0.009275 cell_area_um2=3482.7 power_mw=151.74
   SIGNOFF FAIL ndps_top-eco (not signed off): 30 passed; failed: goals

Every check passes on eco-15, and the goals fail only on the pending row,
which no longer has a miss under it in this run. The row stays, since
eco-15's base is top-13 on the views before the derate change, not the
base that make now builds.
