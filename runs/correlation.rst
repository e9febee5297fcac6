=======================================
Top timing correlation and RTL compare
=======================================

The routed top (build/ndps_top/6_final.odb, 6_final.v, 6_final.spef) was
timed again on its own database in four ways: as the flow's final stage
times it, as sign-off times it, flat through the partitions' own netlists
and SPEF, and with the partitions' Liberty views. Each partition was also
timed alone from its own routed netlist and SPEF. Nothing was rebuilt. All
figures below come from scripts/correlate_top.tcl (OpenSTA, one thread a
run, OpenROAD for the flow's two-corner session), unless a line names the
report it was read from.

1 Analyses compared
===================

The four analyses differ in the settings listed in the table below. The
top's SPEF of the flow and sign-off's parasitics/SS.spef are the same file
apart from the date line, and sign-off's FF and TT SPEF equal its SS one,
because the kit has one set of RC rules.

.. list-table::
   :header-rows: 1

   * - Setting
     - Flow final stage
     - Sign-off
     - Flat check
     - Views (top view)
   * - Corners in a session
     - slow and fast
     - one
     - one
     - one
   * - Parasitics
     - none read (27,888 unannotated drivers)
     - own extraction, equal to 6_final.spef
     - 6_final.spef of each level, read_spef -path for each copy
     - 6_final.spef of the top
   * - Partitions
     - views
     - views
     - netlists
     - views
   * - Port budgets
     - reference pin (mean arrival)
     - reference pin
     - ideal clock edge
     - ideal clock edge (reference pin in the reruns below)
   * - Clocks
     - propagated
     - propagated
     - propagated
     - propagated
   * - Derates, uncertainty
     - 5 % OCV, 31 / 8 ps
     - 5 % OCV, 31 / 8 ps
     - 5 % OCV, 31 / 8 ps
     - 5 % OCV, 31 / 8 ps

Sign-off additionally enables recovery, removal and gated-clock checks.
None of the paths below changed with them, since the flow's session with
the SPEF read gives sign-off's slack to 0.1 ps.

2 Worst paths side by side
==========================

The table gives the slack of the same start and end points in each
analysis, in ps, on the one database. "Flow" is the flow's session as
flow/final.tcl runs it, and "flow + SPEF" is the same session after
read_spef -corner slow and -corner fast of 6_final.spef. "Flat, ref. pin"
is the flat analysis with ::clock_tree_built set before the SDC, so that
its port budgets take sign-off's reference pin.

.. list-table::
   :header-rows: 1

   * - Path (corner)
     - Flow
     - Flow + SPEF
     - Sign-off
     - Top view
     - Flat check
     - Flat, ref. pin
   * - tracking_q[3] to u_config_gate.u_icg/ENA (SS setup)
     - +597.0
     - -626.0
     - -626.0
     - -626.0
     - -626.0
     - -626.0
   * - g_bank[14].above[2] to scan_out[1] (SS setup)
     - +384.8
     - -255.2
     - -253.3
     - -253.8
     - -824.4
     - -263.1
   * - u_ring.timeout[12] to u_slice0 timeout[12] (SS setup)
     - +590.2
     - -6.2
     - -6.2
     - -6.2
     - -339.6
     - -339.6
   * - g_engine[2].bank_now[10] to g_bank[4].above[4]/SI (FF hold)
     - +16.3
     - -70.4
     - -70.4
     - -70.4
     - -70.4
     - -70.4
   * - fft2_q[5] to u_slice2 beat_q[5] (FF hold)
     - +42.9
     - -60.1
     - -61.3
     - -61.5
     - -390.5
     - -79.4
   * - scan_in[15] to u_ring.u_node.ack_sync/SI (FF hold)
     - -118.4
     - +73.6
     - +73.6
     - +73.6
     - +20.8
     - +73.6
   * - Worst setup, SS
     - +169.8
     - -626.0
     - -626.0
     - -626.0
     - -824.4
     - -626.0
   * - Worst hold, FF
     - -118.4
     - -70.4
     - -70.4
     - -70.4
     - -390.5
     - -79.4

The flow's +169.8 and -118.4 ps are reproduced exactly by its own session
without parasitics, and reading the SPEF for both corners gives sign-off's
-626.0 and -70.4 ps.

3 Causes of each difference
===========================

3.1 Flow against sign-off
-------------------------

flow/final.tcl extracts the SPEF and writes it, but never reads it back,
so report_corner_timing times the routed top with pin capacitance only.
The clock-gate enable check is timed in the flow (slack +597.0 ps on the
same path). The ICG's SE is held at 0 by test_mode, so the trap of an
enable held at 1 does not apply here. Clock propagation is the same in
both. What changes is every delay and slew, as the lines below of the
worst sign-off path show.

.. code-block:: text

   flow, no parasitics
                17.2    0.0  431.4 ^ u_jobs.tracking_q[3]$_SDFF_PN0_/CLK
     2    1.1   28.0   62.9  494.3 ^ u_jobs.tracking_q[3]$_SDFF_PN0_/QN
                66.3    0.0  701.7 ^ u_jobs.u_config_gate.u_icg/ENA
   flow + SPEF
                29.7    0.9  654.1 ^ u_jobs.tracking_q[3]$_SDFF_PN0_/CLK
     2   42.5  551.3  252.5  906.6 ^ u_jobs.tracking_q[3]$_SDFF_PN0_/QN
               284.7   60.6 2024.1 ^ u_jobs.u_config_gate.u_icg/ENA

The path's parts at SS are listed in the table below (ps).

.. list-table::
   :header-rows: 1

   * - Part
     - Flow
     - Flow + SPEF and sign-off
   * - Launch clock at tracking_q[3] CLK (late)
     - 431.4
     - 654.1
   * - Capture clock at u_icg/CLK (early, less the period)
     - 341.4
     - 455.3
   * - Skew against the path
     - -90.0
     - -198.8
   * - Data, clock to ENA
     - 270.3
     - 1370.0
   * - Slew at ENA
     - 66.3
     - 284.7
   * - Uncertainty, CRPR, setup
     - 31.0, 0, 53.4
     - 31.0, 0, 67.9

Two causes remain once the parasitics are read. The enable gate sits on
the macro branch of the tree (delaybuf_55 to delaybuf_73, then
clkbuf_leaf_0_core_clk), 199 ps ahead of its launch register, which hangs
on clkbuf_leaf_197_core_clk_regs with a 149 ps leaf stage. The launch
register's QN drives 42.5 fF at 551 ps slew, and the five gates after it
add 1.1 ns. The flow never saw either, so neither was repaired.

3.2 Flat check against the views
--------------------------------

scripts/flat_timing.tcl reads the SDC before it propagates the clocks and
never sets ::clock_tree_built, so at_mean_arrival returns a bare -clock
and every port budget counts from the ideal edge. Sign-off and the flow
count from the reference pin, 533.0 ps late at SS and 330.0 ps at FF. The
flat hold at fft2_q[5] moves from -390.5 to -79.4 ps (+311.1) with the
reference pin, and scan_out[1] from -824.4 to -263.1 ps (+561.3). The
same applies to the check's own "top" reference, whose -368.9 ps at
fft2_q[5] becomes -61.5 ps.

With the budgets alike, flat and views still differ in two ways.

- Data slew into a partition. The views' setup and hold arcs on inputs
  are scalar, characterised with an ideal input. _26991_ (INVx3) drives
  u_ring.timeout[12] to the four slices over 111.6 fF, 1.63 ns of slew at
  u_slice0/cfg_timeout[12], and the hold buffer behind the pin inside
  the slice then takes 917.8 ps. Flat gives -339.6 ps, the view -6.2 ps,
  a difference of 333.4 ps.
- Clock slew at a partition's clock pin. The views' insertion was
  characterised with an ideal clock (19 ps at the first buffer). At the
  top the pins see 43 to 264 ps (table in section 4), and each slice's
  registers arrive 8 to 26 ps later at SS, and 4 to 10 ps at FF, than
  pin arrival plus the view's insertion. The fft2_q[5] hold is 17.9 ps
  worse flat than on the view (-79.4 against -61.5 ps).

4 Partition clock insertion
===========================

Each partition was timed alone from its own 6_final.v and SPEF, with the
clock port ideal (as the views are written) and with the SDC's BUFx4 on
it. The table gives register clock arrivals, late, in ps, with the
views' own min_clock_tree_path and max_clock_tree_path (rise).

.. list-table::
   :header-rows: 1

   * - Partition, corner
     - Min
     - Mean
     - Max
     - With BUFx4, max
     - View min / max
   * - ndps_slice, SS
     - 154.6
     - 249.3
     - 320.5
     - 345.6
     - 142.8 / 305.2
   * - ndps_slice, TT
     - 119.6
     - 188.8
     - 253.5
     - (not run)
     - 110.6 / 241.4
   * - ndps_slice, FF
     - 100.1
     - 154.5
     - 215.3
     - 225.1
     - 92.9 / 205.0
   * - ndps_search, SS
     - 164.7
     - 238.0
     - 274.8
     - (not run)
     - 149.4 / 261.7
   * - ndps_search, FF
     - 105.3
     - 147.2
     - 180.3
     - (not run)
     - 96.2 / 171.8

The views' maxima equal the ideal-port late maxima divided by the 1.05
derate (320.5 / 1.05 = 305.2, 215.3 / 1.05 = 205.0, 274.8 / 1.05 =
261.7), and their minima the
early minima divided by 0.95. The BUFx4 on the clock port would have
added 25.1 ps at SS and 9.8 ps at FF, and it is absent, so
set_driving_cell did not leak into the views. The views were written one
corner a session: the clock to rd_data[2] of the slice view is 241.4 ps
fast, 302.0 ps typical and 408.3 ps slow at 0.72 fF.

In place, the top's tree delivers the clock as in the table below (flat
analysis, first leaf input inside each copy, late arrival and slew in
ps) and the copies' registers arrive, on average, as listed. The top's
own registers average 570.7 ps at SS and 352.3 ps at FF (late).

.. list-table::
   :header-rows: 1

   * - Copy
     - Pin, SS
     - Slew, SS
     - Registers, SS
     - Off top, SS
     - Pin, FF
     - Slew, FF
     - Registers, FF
     - Off top, FF
     - Slew excess, SS / FF
   * - u_slice0
     - 231.5
     - 141.8
     - 495.8
     - -74.9
     - 163.7
     - 124.6
     - 322.4
     - -29.9
     - 18.2 / 7.7
   * - u_slice1
     - 257.5
     - 50.4
     - 511.8
     - -58.9
     - 164.4
     - 41.7
     - 318.9
     - -33.4
     - 8.2 / 3.5
   * - u_slice2
     - 376.4
     - 272.8
     - 648.6
     - +77.9
     - 269.0
     - 247.8
     - 430.1
     - +77.8
     - 26.1 / 10.1
   * - u_slice3
     - 316.8
     - 143.7
     - 581.1
     - +10.4
     - 211.7
     - 97.2
     - 369.4
     - +17.1
     - 18.2 / 6.7
   * - u_search
     - 309.9
     - 100.9
     - 559.1
     - -11.6
     - 201.3
     - 92.7
     - 351.8
     - -0.5
     - 13.9 / 6.2

"Slew excess" is the copy's mean register arrival less its pin arrival
and its mean insertion alone, the part that the views cannot show. The
tree left the five partition pins 145 ps apart at SS (228.1 to 373.4 ps
at the macro pins), and the copies' registers 153 ps apart (495.8 to
648.6 ps). To have the copies' registers on the top's mean, the tree
would move u_slice0 by +74.9 ps at SS and +29.9 ps at FF, u_slice1 by
+58.9 and +33.4, u_slice2 by -77.9 and -77.8, u_slice3 by -10.4 and
-17.1, and u_search by +11.6 and +0.5 ps. The two corners call for
different shifts on slices 0 and 1 (45.0 and 25.5 ps apart), so one tree
can meet both corners there only to within those amounts. For flat and view-based timing to agree within a few ps, the
slew at the pins must also come down to the 20 to 50 ps of u_slice1,
where the excess is 8.2 ps at SS and 3.5 ps at FF.

5 RTL comparison at the top
===========================

Sign-off's check 'rtl' reports 1,243 of 2,959 registers' next states as
different, which is the 66 points with the verdict "differs" and the 1,177
with "unmatched" (different only through registers without a partner) in
rtl/points.txt. The listing starts as follows.

.. code-block:: text

   differs macros u_slice3/coarse_sel[0]
   unmatched macros u_slice3/core_rst_n
   differs macros u_search/job_id[0]
   unmatched registers u_alloc.engine_addr[0]
   differs registers u_alloc.g_engine[0].slot_id[0]
   differs registers u_alloc.active_near
   only in the RTL: top_rst_n
   only in the final netlist: u_alloc.active_near[0]

The final netlist is not at fault. Sign-off's check 'equiv' of the same
run proves 3,384 of 3,384 registers of 6_final.v equal to synth.v, with
clocks and resets, so the scan swap, the tree, repair and routing changed
no function. The placed and CTS databases were therefore not written out.
Scan naming is not the cause either. The registers keep their names
through the flow (u_alloc.active_near[0]$_SDFF_PN0_ is a DFFHQNx1 in
synth.v and an SDFHx1 in 6_final.v), about 1,700 QN-only registers pair
and prove, and the comparison holds scan_en at 0.

The unpaired registers come from synthesis, and synth.log shows which.

- opt_merge joined the six reset registers of top_reset (slice_rst_q[3:0],
  search_rst_q, top_rst_q) into u_reset.search_rst_n$_DFF_P_. The
  (* keep *) on the nets does not keep the flops apart. top_rst_n and
  slice_rst_n are the RTL registers without partner, and top_rst_n is the
  synchronous reset of u_alloc, u_jobs, u_xbar and u_report.
- fsm_recode re-encoded u_jobs.state and u_ring.u_node.state one-hot
  ("mapping auto encoding to one-hot for this FSM").
- memory_dff folded the output registers of the xbar line_* arrays into
  read ports ("merging output FF to cell").

Every unmatched point lies behind these. 293 registers of the same name
on both sides (u_alloc.active_near[0..3], g_engine[*].bank_now[*] and
others) are still listed without partner. active_near and bank_now, for
example, take top_rst_n as their synchronous reset, and top_rst_n has no
partner in the final netlist. The help text of
the check says that merged and recoded registers are handled, and here
they were not. That is not shown to be the command's own fault: the 66
points with the verdict "differs" stay different with the unpaired
registers taken as X, and no independent proof that they are equal was
run. The gate-level simulation of synth.v and of the final netlist passes all
ten bench runs in the same sign-off run, which makes a real difference unlikely but does not
prove the opposite. Synthesising with the reset registers kept apart and
without FSM recoding, then running 'rtl' again, would settle it.

6 What was run and what was not
===============================

The runs of scripts/correlate_top.tcl are listed in the table below. Each
wrote a summary and the full path reports to the scratch folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
   * - flow, flow + SPEF
     - CORR_VIEW=flow, CORR_SPEF=0 and 1 (OpenROAD, 6_final.odb)
   * - top view
     - CORR_VIEW=top, CORR_CORNER=slow and fast
   * - flat check
     - CORR_VIEW=flat, CORR_BUILT=0, slow and fast
   * - flat, reference pin
     - CORR_VIEW=flat, CORR_BUILT=1, slow and fast
   * - partitions alone
     - CORR_VIEW=ndps_slice, slow, typical and fast, CORR_DRIVER=0 and 1;
       ndps_search, slow and fast, CORR_DRIVER=0

The typical corner was not run for the top, flat or views, nor
ndps_search with its driving cell. No equivalence proof of the RTL
against synth.v was run, and sign-off was not run again. The
flat check's partition-alone references and the flat runs at slow read the
SS libraries of every level, as the check does. The partitions' own runs
report 187 (slice) and 372 (search) drivers without parasitics, which
were not looked into.

7 RTL comparison after the synthesis change
===========================================

The top is now synthesized with its registers one for one with the RTL,
so that sign-off's check 'rtl' can pair and prove each of them. The
setting synth_keep_registers in flow/ndps_top/setup.tcl turns this on.
flow/synth.tcl then runs synth with -nofsm, and between proc and the
coarse passes it maps every array to flops word by word and splits every
flop to single bits marked keep (keep_registers in flow/lib/synth_lib.tcl).
A ``(* keep *)`` on the net alone is not enough, because wreduce narrows
slice_rst_q to one bit and opt_merge joins flops with equal inputs
whatever the net says. The partitions leave the setting off. Their synth.v
files from the changed flow are byte for byte those of the previous flow
(cmp, ndps_slice and ndps_search, RTL of ed2fd68), and equal to
build/ndps_slice/synth.v and build/ndps_search/synth.v.

Every run below is signoff run --only rtl,equiv -j 2 on a scratch copy of
signoff/ndps_top.toml. Its files.synth is the new synth.v, its files.odb is
a database that OpenROAD linked from that netlist without placement, and
its design file reads an exported copy of the commit's rtl folder. Runs A
to C used the RTL of 8857fb9, which the layout of section 5 was built from.
Each added step of the change removed one cause, as the following table
shows.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - 'rtl'
     - Registers
     - Macro inputs
     - RTL registers without partner
   * - section 5
     - previous flow (final netlist)
     - fail
     - 1,243 of 2,959 differ
     - 21 of 767 differ
     - 379
   * - A
     - reset flops kept, -nofsm, -nordff
     - fail
     - 82 of 3,359 differ
     - 1 of 767 differs (u_search/job_id[0])
     - 42
   * - B
     - A, with arrays mapped after proc
     - pass
     - 3,449 of 3,485 proved, 36 equal over 64 random runs
     - 767 of 767
     - 0
   * - C
     - B, with every flop kept
     - pass
     - 3,407 of 3,407 proved
     - 767 of 767
     - 0

Run A left two causes, both visible in its rtl/points.txt. memory_share
had widened u_jobs.blank and u_jobs.done_rounds to words of 12 and 24 bits
(blank[0][0] to blank[0][11] in synth.v), so blank[2] to blank[7] and
done_rounds[1] to done_rounds[7] had no partner. opt_merge had joined
u_jobs.load_id[0] with load_engine[0], job_id[0] with job_engine[0], and
u_ring.u_node.in_header with expect_data, since each pair takes the same
input. In run B no register was left without a partner, but 36 points
(u_alloc.engine_bank, slot_id[0] and the crossbar's line_bank bits among
them) stayed undecided and rested on the random runs. With every flop kept
(run C) all are proved. The -nordff option was then dropped, because no
array is left for memory_dff, and synth.v is the same without it.

The final run used the RTL of ed2fd68, which holds the ring-domain change
of 06ca865. Its results are given in the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - 'rtl'
     - 'equiv'
   * - outputs
     - 82 of 82 proved
     - 82 of 82 proved
   * - registers (next state)
     - 3,493 of 3,493 proved
     - 3,475 of 3,475 proved
   * - clocks and resets
     - 3,475 of 3,475 proved
     - 3,475 of 3,475 proved
   * - macro inputs
     - 767 of 767 proved
     - 767 of 767 proved

The run's verdict for 'rtl' is still FAIL, solely because the pending row
ndps_top:rtl now has nothing failing under it. 'equiv' compares the new
synth.v with a database made from that same file, so here it shows only
that the database holds the netlist unchanged.

The change costs 132 cells and eight flops. Five are the reset flops
that were merged into search_rst_n, four were merged with flops of equal
input (in_header_fall of the new ring RTL among them), and u_jobs.state
has one flop less without one-hot coding. The synth_counts of the top
before and after, both on the RTL of ed2fd68, are listed below.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Logic
     - Buffers
     - Flops
   * - previous flow
     - 22,044
     - 20,426
     - 1,616
     - 3,467
   * - registers kept
     - 22,176
     - 20,549
     - 1,625
     - 3,475

On the RTL of 8857fb9 the same change gave 22,043 cells and 3,389 flops
against 21,948 and 3,384. Synthesis timing of the top in mode func (slow
corner, ideal clocks) is the same before and after, with a worst setup
slack of +183.3 ps and a worst hold slack of -252.2 ps.

The top's layout was not rebuilt from the new netlist, and sign-off was
not run again on build/ndps_top/6_final.odb, which still holds the
previous synthesis. The pending row ndps_top:rtl therefore stays until the
top is placed and routed again. Gate-level simulation, the size check and
'equiv' against a new final netlist were not run on the new synthesis.

8 Derates in the partitions' views (top-13)
===========================================

Flat timing of top-13 (make checks-final, files of commit f4cd05e) missed
hold at FF in the functional mode by 0.4 ps, at the input fft1_q[9] into
u_slice1's u_input.beat_q[9], a path that the top view passed. The runs
below were made on top-13's final netlists and SPEF and on close-6's
slice. Sign-off was not run on them.

8.1 The path in each analysis
-----------------------------

scripts/flat_timing.tcl was run in a scratch copy with one report_checks
added (-from fft1_q[9] through u_slice1's pins), for the top view and the
flat view at FF in mode func. The slice was timed alone in OpenROAD with
its FF libraries, final database and SPEF, and its functional SDC read as
flow/views.tcl reads it. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top view
     - Flat
     - Slice alone, derated
   * - Clock at u_slice1's core_clk pin
     - 153.1
     -
     - 0 (ideal)
   * - Clock at u_input.beat_q[9]
     - (in the arc)
     - 332.3
     - 175.6
   * - Data at the pin fft_q[9]
     - 231.7
     -
     - 0
   * - Data at u_input.beat_q[9]/D
     - (in the arc)
     - 334.7
     - 100.7
   * - Hold arc of the view, rise
     - 56.0
     -
     -
   * - Slack
     - +14.6
     - -0.4
     -

The derated path inside the slice needs a hold arc of 175.6 - 100.7 +
(-5.2, the flop's hold) = 69.7 ps; the view gave 56.0, the figure of the
same path without derates. write_timing_model was then run twice in one
session, with the SDC's derates and after unset_timing_derate: the two
files were identical. The top does derate a view's delay arcs:
u_slice0/rd_data[80] at 1.0 fF reads 191.3 ps in the fast view's table
and 181.7 ps in the top's hold report, 0.95 times as much. Setup and
hold arcs are not derated there, so each partition input was timed at the
top without the derates of the cells and wires behind it inside the
partition: 13.7 of the 15.0 ps between the top view and flat timing on
this path.

8.2 The change
--------------

flow/views.tcl (commit 57fa81e) writes the model as before and then, for
each input with setup or hold arcs, reads the input's slack and arrival,
rise and fall, at max and min, with the SDC's derates and after
unset_timing_derate. Each setup value moves by the change in max slack
less the change in the input's launch, and each hold value by the change
in min slack plus the change in its launch, since the SDC launches inputs
from a register's clock pin whose clock path the derates move as well. A
constraint of any other form, a pin without a single related clock, or a
pin timed in one of the two sessions only stops the session. Delay arcs
are left as written.

.. list-table::
   :header-rows: 1

   * - View
     - Values moved
     - Largest move, SS / FF / TT (ps)
   * - ndps_slice (close-6)
     - 420 of 105 inputs
     - 25.3 / 16.3 / 19.5
   * - ndps_search (search-7)
     - 1,288 of 322 inputs
     - 25.0 / 14.6 / 18.3

The slice's fast view now gives fft_q[9] a hold arc of 69.7 ps rise and
64.8 ps fall (56.0 and 50.4 before).

8.3 The top on the new views
----------------------------

scripts/flat_timing.tcl (top view, unchanged) on top-13's netlist with
the new partition views:

.. list-table::
   :header-rows: 1

   * - Report
     - Worst slack (ps)
     - Path
   * - FF, func, hold
     - +0.8
     - fft1_symbol[0] into u_slice1 (fft1_q[9]: +0.9)
   * - FF, shift, hold
     - +2.1
     - fft1_symbol[0] into u_slice1
   * - SS, func, setup
     - +14.0
     - scan_in[10] into u_slice3

The top view and flat timing still differ by 1.3 ps on fft1_q[9]. The
flat clock reaches the register 3.6 ps later than the top's pin arrival
plus the slice's derated insertion (332.3 against 153.1 + 175.6), since
the pin sees the top's clock slew where the view had an ideal clock, and
the flat data 2.3 ps later (334.7 against 231.7 + 100.7), at 19.7 ps of
slew at the pin where the view had an ideal input. This difference is not
mended; it is the one that section 3.2 describes.

Every stage of the top from its floorplan reads the partitions' views,
so the top is laid out again on the new views (run top-14).
