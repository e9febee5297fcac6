# Gardena-NDPS

Gardena-NDPS is the ranging NDP multi-user separator of a Wi-Fi 7 access
point. It takes the FFT output of four receive chains during the four LTF
symbols of a trigger-based ranging NDP, separates up to eight stations by
their cover code and tone group, and reports the first-path arrival time and
peak power of every station on every antenna to the MAC. It is implemented
in ASAP7 at 960 MHz as three levels: four hardened antenna slices, one
hardened search partition, and the top with the job table, read allocator,
corner-turn crossbar, report port and configuration ring.

![Top after its edge route stage, run top-13](doc/images/ndps_top_routed.png)

## Status

The design is **not signed off**. The last finished layouts are close-8
(slice, files of commit `c69088d`), search-7 (search partition,
`23b2435`) and top-13 (top, `f4cd05e`), each with `SIGNOFF PASS` in a
whole run with `--record`, and eco-14 on top-13 (ECO revision,
`f4cd05e`), `SIGNOFF FAIL` on goals. top-13 holds the views of close-6,
the slice's layout before close-8. top-13 was laid out on partition
views whose setup and hold arcs lacked the SDC's derates; the views now
carry them (commit `57fa81e`; timing correlation record, section 8), and
every stage of the top holds the views in its key. No top has been
finished on the derated views: top-14 stopped in its detailed route.
With the files of commit `c69088d`, `make` has rebuilt the slice from
empty (close-8, with the fifth and sixth ECO rounds that the partitions
now run); the search partition's rebuild (search-9) was in its fifth
ECO round when this was written, and the top on the new views, the ECO
revision, the flat timing reports and `make signoff` as one command had
not started. Figures below are of
the current RTL; the commit given is that of the files that made them.

| Level | Layout on the current RTL | Sign-off (whole run) |
|---|---|---|
| ndps_slice | close-8 (files of commit `c69088d`, from empty): routed, six ECO rounds, 0 router violations; final setup +10.1 ps, hold +10.7 ps | close-8: `SIGNOFF PASS`, 28 passed (with `--record`, files of commit `c69088d`) |
| ndps_search | search-7 (files of commit `23b2435`): routed, four ECO rounds, 0 router violations. search-9 (from empty, files of commit `c69088d`): routed, four ECO rounds, 47 router violations (18 of them against the fourth round's strips), fifth round running | search-7: `SIGNOFF PASS`, 28 passed (with `--record`, files of commit `23b2435`); search-9: not run |
| ndps_top | top-13 (files of commit `f4cd05e`), on the views without derated constraint arcs: routed, four ECO rounds, threshold swap, edge route stage, 0 router violations; final setup +15.6 ps, hold +9.2 ps. top-14 on close-6's and search-7's derated views: global route with no overflow (setup -77.1 ps, hold -52.8 ps), then stopped in its detailed route | top-13: `SIGNOFF PASS`, 29 passed (with `--record`, files of commit `f4cd05e`); top-14: not run |
| ndps_top-eco | eco-14 on top-13 (files of commit `f4cd05e`): 195 cells added, final setup +12.0 ps, hold +9.9 ps. eco-15, a trial of the current revision scripts on top-13: 141 cells added, final setup +11.4 ps, hold +9.3 ps | eco-14: `SIGNOFF FAIL`, 29 passed, failed: goals (cells_added 195 against 150; with `--record`). eco-15 (whole run, without `--record`): 30 passed, failed: goals, only because the pending row for cells_added has no miss under it in this run |

Every miss is a row of `signoff/pending`.

## Targets and results

Timing is setup at SS and hold at FF with 5 % OCV. "fn-" runs are
`signoff run --only lock,design,bench,coverage,mutants`.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Search time, 8 users x 4 antennas, b = 1 | at most 32,768 cycles | 32,319 cycles | bench `test=workload` in close-8's whole run | met |
| Bins per sweep b | 1 or 2 | 1 | close-8 and search-7, whole runs | chosen |
| Start beat and search start decided alike on every antenna (interface specification, section 2.3) | LOST_COUNT +0 or +4, one NDP in the next search | pass on the current RTL for antenna 0's first beat 5 to 25 cycles after each of the three start conditions; the frozen RTL fails 9 of the 63 points | bench `test=startrace` in fn-top (files of commit `fca952b`); the frozen RTL's points with the bench of commit `9292e82` | met |
| Bench coverage, lines / branches | 90 % / 90 % | top 99.6 / 99.1 %; slice 98.6 / 95.9 % (a held start beat's confirm branches not reached); search 100 / 100 % | top-13, close-8 and search-7, whole runs | met |
| Mutants caught, all / control | 85 % / 70 % | top 30 of 30 / 19 of 20; slice 29 of 30 / 18 of 20; search 29 of 30 / 20 of 20 | top-13, close-8 and search-7, whole runs | met |
| Port traces of the frozen RTL against the current RTL | no difference | 10 of 10 runs identical after DR-20 | `make port-trace` on the files of commit `ce1c597` | met |
| Slice setup / hold, extracted, in sign-off | 0 / 0 | +10.1 ps / +10.7 ps | close-8, whole run | met |
| Slice router violations, DRC, LVS | 0 / pass / pass | 0 / pass / pass | close-8, whole run | met |
| Slice port-register skew / clock slew at TT | 52 ps / 60 ps | 38.0 ps / 28.9 ps | close-8, whole run | met |
| Slice IR drop | 1.5 % | 0.29 % | close-8, whole run | met |
| Search setup / hold, extracted, in sign-off | 0 / 0 | +8.9 ps / +5.2 ps | search-7, whole run | met |
| Search router violations, DRC, LVS | 0 / pass / pass | 0 / pass / pass (4 at the keep-out's west edge before the M5 obstruction, search-5) | search-7, whole run | met |
| Search utilization (own check) | 54 % | 55.49 % (7,868 um2 in 14,179 um2) | `make build/checks/final_ndps_search.rpt` on search-7 (files of commit `fca952b`) | open |
| Search keep-out, SLVT share, clock slew (own check) | pass | pass (0 routed shapes in the keep-out; SLVT 0.24 %) | the same | met |
| Scan shift through every chain, partitions (own check) | pass | slice 3 chains, 765 cycles; search 2 chains, 2,153 cycles | `make scan-shift-ndps_slice` on close-8 (files of commit `c69088d`); `make scan-shift-ndps_search` on search-7 (files of commit `fca952b`) | met |
| Top setup / hold, extracted, in sign-off | 0 / 0 | +15.6 ps / +9.2 ps | top-13, whole run | met |
| Top router violations, DRC, LVS | 0 / pass / pass | 0 / pass / pass | top-13, whole run | met |
| Top port-register skew / IR drop | 52 ps / 1.5 % | 24.2 ps / 0.31 % | top-13, whole run | met |
| Allocator loop slack kept for the ECO | 150 ps | +155.6 ps after the threshold swap (335 cells to SLVT) | top-13, 5_7_vt stage | met |
| ECO revision setup / hold, extracted, in sign-off | 0 / 0 | +12.0 ps / +9.9 ps | eco-14, whole run | met |
| ECO revision: cells added (layout, sign-off goal) | at most 150 | eco-14: 195 (119 by the cone copy, 30 buffers of the revision stage, 46 of its repair rounds, 41 of them for hold); eco-15, current scripts on top-13: 141 (119, 17 of the revision stage, 5 slew buffers) | eco-14 and eco-15, whole runs | open (no revision on the derated views yet) |
| Flat timing, both revisions (own check) | pass | base: hold at FF in the functional mode -0.4 ps (fft1_q[9] into u_slice1), setup at SS +13.2 ps, shift mode pass; ECO revision: every report passes (setup +9.2 ps, hold +0.8 ps on the same input). The top view of top-13 on the derated partition views reads hold +0.8 ps at FF (+0.9 ps on fft1_q[9]) | `make checks-final` on top-13; `make handoff HANDOFF_REBUILD=0` on top-13 and eco-14 (files of commit `f4cd05e`); scripts/flat_timing.tcl, top view, on top-13 with the views of commit `57fa81e` | open (top-14 not finished) |
| Scan shift through every chain of the whole chip (own check) | pass | base 16 chains, 2,153 cycles; ECO revision 16 chains, 2,153 cycles | `make scan-shift-chip scan-shift-chip-eco` on top-13 and eco-14 | met |
| Reset check on the netlists (own check) | pass | pass at every level, case refused | `make reset-xcheck` (files of commit `f4cd05e`) | met |
| ECO revision: cells added (function) | at most 150, under 120 gates | 120 (16 flops, 104 gates) | `make eco-size` (top_alloc, which DR-20 did not change) | met |
| ECO revision: worst-case report time | stated | 66,345 cycles (base 66,225) | `make eco-schedule` (the schedule model) | given |
| SLVT share | at most 28 % of cells | search 0.24 %, slice 0.31 %, top 2.15 % | own final checks on search-7, close-8 and top-13 | met |
| Slice cells (estimate 20,000) | | 20,109 synthesized | close-8 | |
| Search cells (estimate 24,000) | | 62,118 synthesized | search-7 | over |

## What is open

- No top has been finished on the partition views that carry the SDC's
  derates on their setup and hold arcs. On the views before, the top read
  the partitions' inputs 13.7 ps too early at FF on fft1_q[9], and
  top-13's flat timing misses hold there by 0.4 ps (timing correlation
  record, section 8). On the derated views top-13 reads hold +0.8 ps in
  the top view; the view and flat timing still differ by 1.3 ps on that
  input, from the clock and data slews at the slice's pins, which the
  views take as ideal. top-14 stopped in its detailed route, and no top
  has been signed off or timed flat on the derated views.
- The ECO revision has not been laid out on a top on the derated views. eco-14 on top-13
  added 195 cells against the 150 of the sign-off goal. The revision's
  repair rounds now mend hold up to the base's own final hold slack less
  1 ps, and its far reads get a buffer only where slow; with these the
  trial eco-15 on top-13 added 141 (ECO layout record, section 17). The
  pending list holds the row until the revision on the new base signs
  off.
- `make signoff` has not been run as one command from a clean checkout.
  From an empty build folder, at seven threads each side by side, the
  slice took 5 h 19 min to its GDS and views (close-8) and the search
  partition had reached its fourth ECO round after 5 h 20 min
  (search-9); the top took about 6 h 30 min at eight threads (top-13's
  stages), and the ECO revision and the sign-off runs follow. Its parts
  were run one by one on top-13 and eco-14 (whole sign-off runs,
  `make checks-final`, `make scan-shift-chip scan-shift-chip-eco`,
  `make reset-xcheck`, and the port traces inside `make handoff`).
  `make THREADS=4 checks-cases` passed its 11 cases on the build of
  top-13 and eco-15 (its scripts and cases have not changed since commit
  `441818d`); `signoff run --release` was not run.
- The search partition's first ECO round, after two DRT-1231 stops whose
  pins' neighbourhoods it freed, leaves about 950 router violations,
  most of them clock wires against the rails on M2 that the round did not
  free (search-8 and search-9; eighth closure record, section 3). Its
  later rounds bring them down, but the partition then needs all six
  rounds; why the route after the stops leaves so many was not traced.
- The search partition is over its utilization target: 55.49 % against
  54 %; the synthesized cells of its RTL alone filled 52.2 % of its free
  area in the earlier layouts (search-5).
- Mutant survivors that no test catches: slice 105 and search 23 move a
  cycle and change no value that the interface specification defines,
  and slice 10 and 91 are reset terms (mutant survivors record, sections
  5 and 6); the top's survivor 90 is equivalent (section 2). They are
  weaknesses of the bench. The slice's coverage in close-8's whole run
  misses the branches of a held start beat that a release confirms
  (slice_input, lines 176 to 179); the top's (fn-top) reaches the
  confirm but not one that meets an order break or the NDP's end.
- ECO rounds that had run before a flow edit were kept without running
  them again where the edit touched only branches that they do not take:
  their stage keys were written again from the new files. This holds for
  both partitions' rounds (edits of commits `fca952b` and `81f30df`) and
  the top's first two rounds (`81f30df`); see the seventh closure
  record, sections 1 to 4. A run from an empty build repeats them.

## RTL freeze

The RTL was frozen at commit `ccf4947` (first line of `RTL_FREEZE`). Three
report-driven changes followed, each recorded in the design review record:
the ring node uses both edges of ring_clk (DR-18), the crossbar's bank
register is held once in each half (DR-19), and a start beat at a
finished antenna is held two cycles so that every antenna and the search
start decide alike (DR-20). `make port-trace` compares the top's port
traces of the frozen RTL with the current RTL over the ten bench runs,
and they must not differ in any cycle; after DR-20 all ten were
identical. The startrace run is left out of that comparison by name in
scripts/port_trace.py, because the frozen RTL fails it (interface
specification, section 2.3).

## Layout

| Level | Picture | Run |
|---|---|---|
| ndps_slice (62 x 180 um), placed | [doc/images/ndps_slice_placed.png](doc/images/ndps_slice_placed.png) | close-6; `make pictures` on close-8 drew the same file, byte for byte |
| ndps_slice, routed | [doc/images/ndps_slice_routed.png](doc/images/ndps_slice_routed.png) | close-8 |
| ndps_search (96 x 180 um), placed | [doc/images/ndps_search_placed.png](doc/images/ndps_search_placed.png) | search-7; `make pictures` on search-9 drew the same file, byte for byte |
| ndps_search, routed | [doc/images/ndps_search_routed.png](doc/images/ndps_search_routed.png) | search-7 |
| ndps_top (392 x 196 um), placed | [doc/images/ndps_top_placed.png](doc/images/ndps_top_placed.png) | top-13 |
| ndps_top, routed | [doc/images/ndps_top_routed.png](doc/images/ndps_top_routed.png) | top-13 |
| ndps_top, ECO revision, routed | [doc/images/ndps_top-eco_routed.png](doc/images/ndps_top-eco_routed.png) | eco-14 |

### Flow steps no longer in use

Steps that the current layouts do not need stay in the tree outside the
build and CI:

- `flow/retired/eco_keepout.tcl` and `flow/retired/eco_keepout_steps.tcl`,
  the ECO steps aimed at the search partition's keep-out: the cell band
  (run search-4, commits `d40cc5e` and `5c0d2f0`), the pins freed ahead
  of the route (search-3, commit `ed9b855`) and V4 kept out beside it
  (search-6, commit `e56bcef`). The partition now closes M5 over its
  keep-out in the floorplan.

## Documents

- [Design specification](doc/specification.rst): structure, clocking,
  floorplan, clock trees and budgets.
- [Interface specification](doc/interface.rst): ports, registers, report
  format, ring frames, arithmetic and resets.
- [Integration notes](doc/integration.rst).
- [Design review record](doc/design_review.rst).
- [Run records](runs/README.rst): the closure records of the first to
  eighth round (runs/closure.rst to runs/closure8.rst), the timing
  correlation record (runs/correlation.rst), the ring hold record
  (runs/ring_hold.rst), the ECO function record (runs/eco_function.rst),
  the ECO layout record (runs/eco_revision.rst) and the mutant survivors
  record (runs/mutant_survivors.rst).

## Tools and tests

The project needs the `signoff` command installed on the machine, which is
its sign-off, together with Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts. Only a `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at each
level, synthesis of every level, the slice flow through global placement,
the floorplan check and its failing case, the four-state reset check on the
synthesized netlists with its failing case, and `signoff run --early` on
each level. The three function runs and the flow run side by side, and
`CI_THREADS` (15 unless set, in `.ci/run`) is shared out among them: 6
cores for the top's function run, 3 each for the slice's and the search
partition's, and 3 for the flow. A clean clone of commit `434734f` with
an empty HOME passed all 11 steps in 383 s at `CI_THREADS=12` (and one
of commit `c69088d` in 1,391 s at `CI_THREADS=4`, beside the partitions'
layout runs); the later commits change documents only.

`runs/signoff.csv` is written by `signoff run --record` and holds each
level's main figures from its last whole run: close-8 for the slice,
search-7 for the search partition, top-13 for the top and eco-14 for
the ECO revision. `make pictures` and
`make pictures-routed` draw the layout pictures in `doc/images`.

`make` builds every level of both revisions to GDS, and `make handoff`
gathers in `build/handoff/base` and `build/handoff/eco` each level's GDS,
netlist, SPEF, SDC by mode, setup and hold reports for each mode and
corner, every level's LEF and Liberty views (the top's for each revision),
the flat timing reports and the port-trace comparison, with a manifest of
each file's revision, level, commit and sha256. The handed-over SDC names
each clock's reference register in place of the sign-off command's
`at_mean_arrival`, so that any timer reads it (`scripts/sdc_figures.tcl`,
checked against the committed SDC in plain sta). `make signoff` runs the
sign-off command at every level and the project's own checks: flat timing
across the hierarchy, utilization, top channels, keep-out, SLVT share,
clock slew and IR drop of the two levels added (`make checks-final`, with
`make checks-cases` for their failing inputs), the scan shift through every
chain of both revisions (`make scan-shift`), the reset check and the
port-trace comparison.
