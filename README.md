# Gardena-NDPS

Gardena-NDPS is the ranging NDP multi-user separator of a Wi-Fi 7 access
point. It takes the FFT output of four receive chains during the four LTF
symbols of a trigger-based ranging NDP, separates up to eight stations by
their cover code and tone group, and reports the first-path arrival time and
peak power of every station on every antenna to the MAC. It is implemented
in ASAP7 at 960 MHz as three levels: four hardened antenna slices, one
hardened search partition, and the top with the job table, read allocator,
corner-turn crossbar, report port and configuration ring.

![Top level after placement, run top-5](doc/images/ndps_top_placed.png)

The design is **not signed off**. The slice was laid out again (close-2)
with two ECO rounds, and its whole sign-off run ends `SIGNOFF OPEN` with 27
checks passed, setup (+4.4 ps), hold (+9.3 ps), slew limits, routing, DRC
and LVS among them; only its clocks stay open (port-register skew 61 ps
against 52 ps, 25 clock pins over 60 ps of slew at TT). The search
partition's close-1 database went through the first ECO round, and its
whole sign-off run passes slack and slew limits but leaves 4 router
violations at the keep-out's west edge, so it ends `SIGNOFF FAIL`; its
second ECO round was still routing when these figures were taken. The top
was taken to the global route three times (top-5, top-5n, top-5m) to find
why its clock tree is slow on routed wires: with the tree's root nets kept
on their non-default rule and the root buffers placed at the clock port,
hold on the global route's estimates went from -349.3 ps (top-4) to
-15.2 ps. The top was not routed in detail in this round, so its last
whole sign-off run is still the first pass's (top-3), `SIGNOFF FAIL`. The
ECO revision's layout stage is written and was tried on the placed top
(146 cells added, none moved, equivalence and the frozen check pass), but
not on a routed top. Every miss is a row of `signoff/pending` with its
figure.

## Targets and results

Run close-2 (slice) used the tree stage of commit `70ffac1` and the ECO
stage of commits `4f3fe89` and `aae83ab`; its whole sign-off run was made
with `--record` (runs/signoff.csv). The search partition's close-1
database (flow of commits `ed2fd68` and `fb1bd60`) went through the ECO
stage of commit `4f3fe89` (first round only) and a whole sign-off run
without `--record`. Runs top-5, top-5n and top-5m used the flow of commits
`ebe0611` to `4473de2` (second round of the closure record,
runs/closure2.rst), with the slice's close-1 views and the search
partition's views from its close-1 global route. Figures from the first
pass name its runs (route-2, route-3, top-3) and are on the frozen RTL of
commit `ccf4947`. Timing is setup at SS and hold at FF with 5 % OCV.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Search time, 8 users x 4 antennas, b = 1 | at most 32,768 cycles | 32,319 cycles | bench `test=workload` | met |
| Bins per sweep b | 1 or 2 | 1 | synth-1, place-2 | chosen |
| Bench coverage, lines / branches | 90 % / 90 % | top 99.6 / 99.1 %, slice and search 100 / 100 % | coverage at each level (first pass) | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 18, slice 29 / 19, search 29 / 20 | mutants at each level (first pass) | met |
| Slice setup / hold, extracted, in sign-off | 0 / 0 | +4.4 ps / +9.3 ps | close-2, whole run | met |
| Slice router violations, DRC, LVS | 0 / pass / pass | 0 / pass / pass | close-2, whole run | met |
| Slice port-register skew / clock slew at TT | 52 ps / 60 ps | 61 ps / 106 ps (25 pins) | close-2, whole run | open |
| Slice slew limits | 320 ps | pass | close-2, whole run | met |
| Slice utilization | 52 % | 51.6 % after the global route | close-2 | met before fill |
| Slice hold buffers after the tree | | 505 (1,048 in the first pass) | close-2 | |
| Search setup / hold, extracted, in sign-off | 0 / 0 | +7.9 ps / +3.1 ps | close-1, first ECO round, whole run | met |
| Search slew limits | 320 ps | pass | close-1, first ECO round, whole run | met |
| Search router violations | 0 | 4 at the keep-out's west edge (31 in route-3) | close-1, first ECO round, whole run | open |
| Search utilization | 54 % | 55.3 % after the tree | close-1, 5 ps | open |
| Search hold buffers after the tree | | 717 (2,558 in the first pass) | close-1, 5 ps | |
| Top hold buffers after the tree | | 1,513 (3,971 in the first pass) | top-5m | |
| Top global route overflow | 0 | 0 after 25 passes (11 min) | top-5m | met |
| Top setup / hold on the global route's estimates | 0 / 0 | -427.2 ps / -15.2 ps (top-4: -574.4 / -349.3 ps) | top-5m | open |
| Top router violations | 0 | not routed in this round; 15,840 after two passes in top-3 | top-3 | open |
| Top setup / hold, extracted, in sign-off | 0 / 0 | -626 ps / -70 ps | top-3, whole run | open |
| Flow's final timing against sign-off, same database | agree | equal to 0.1 ps once the final stage reads its SPEF | correlation record | met |
| Top RTL comparison | pass | 3,493 of 3,493 registers on the synthesized netlist; 1,243 differ in top-3's final netlist | correlation record, section 7 | open until the top is laid out again |
| Allocator loop slack | at least 150 ps | +3.2 ps after the tree, -43.3 ps on the global route's estimates | top-5m | open |
| Ring domain hold cells at the top | | 265 after the tree (1,443 in top-3) | top-4 | |
| Flat timing across the hierarchy (own check) | 0 / 0 | setup -824.4 ps, hold -390.5 ps (-263.1 / -79.4 ps with the built-tree budgets) | `make checks-final` on top-3; correlation record | open |
| Scan shift through every chain, final netlists (own check) | pass | slice, search and whole chip pass (first pass); chain 15 in rising and falling pairs passes on the placed top | `make scan-shift`; ring hold record | met where run |
| Port traces of the frozen RTL against the current RTL | no difference | 10 of 10 runs identical after DR-18 | `make port-trace` | met |
| ECO revision: cells added (function) | at most 150, under 120 gates | 84 (16 flops, 68 gates) | `make eco-size` | met |
| ECO revision: worst-case report time | stated | 66,345 cycles (base 66,225) | `make eco-schedule` | given |
| ECO revision function checks | pass | lock, design, bench, coverage, mutants pass | ECO function record | met |
| ECO revision: cells added / moved in the layout | at most 150 / 400 | 146 / 0 on the placed top-4 (equiv and frozen pass) | ECO layout record | met on a placed top only |
| ECO revision: allocator setup after the patch | 0 | -245.8 ps into the mask registers (base +43.9 ps) | ECO layout record, placed top-4 | open |
| SLVT share | at most 28 % of cells | 0 % at synthesis | synth-1 | met |
| Slice cells (estimate 20,000) | | 20,190 synthesized | synth-1 | |
| Search cells (estimate 24,000) | | 62,120 synthesized | synth-1 | over |
| Top cells (estimate 10,000) | | 22,176 synthesized | register-keeping synthesis | over |

## What is open

- Sign-off: no level passes. The slice's whole run (close-2) ends
  `SIGNOFF OPEN` on its clocks alone. The search partition's whole run
  (close-1, first ECO round) ends `SIGNOFF FAIL` on 4 router violations
  at the keep-out's west edge and on the recorded figures, since it was
  made without `--record`. The top's last whole run is the first pass's
  (top-3). Every miss is a row of `signoff/pending`.
- Slice clocks: the despread unit's small gated trees get no sink
  clustering, so their leaves spread up to 155 um, and the SRAM clock
  pins hang on trunk nets. The tree stage now gives far sinks a buffer of
  their own (commits `c9a815a` and `2a5aae4`): on run close-3's global
  route no clock pin is over 60 ps at TT (worst 43 ps), but the slice has
  not been routed and signed off with it. The late port registers (u_input.beat_tone, 61 ps after the
  mean) are not addressed.
- The ECO stage runs in two rounds (commit `aae83ab`). The slice is the
  only level laid out with both; the search partition's second round was
  still routing at the end of this round.
- Top: no detailed route in this round. Top-5n's route was stopped at
  20 % of its first pass when the machine ran out of memory. On top-5m's
  global route setup misses by 427 ps on the crossbar's bank-select nets
  (440 um of wire), which the ECO stage is to repair on extracted
  parasitics, and the allocator loop by 43 ps against the 150 ps margin
  that the ECO needs (closure record, section 7; three placement tries
  did not restore it).
- The search partition is over its utilization target (55.3 % after the
  tree against 54 %): its synthesized logic and flops alone fill 52.2 % of
  its free area.
- ECO revision: the layout stage (flow/eco_revision.tcl) adds 146 cells
  and moves none on the placed top-4, and sign-off's equivalence and
  frozen checks pass there, but the allocator's new logic misses setup by
  245.8 ps on that database, and the ECO route, final stage, GDS and
  sign-off on a routed top were not run.
- Hand-off: `make handoff` gathers both revisions and fails on every file
  that is missing; only the slice's part could be gathered (50 of 124
  files).
- `make checks-final`, `make checks-cases` and the release run
  (`make signoff` from a clean checkout) were not run on the new
  databases.
- Six mutant survivors remain in the base bench (listed in the first
  pass's records), and six in the ECO revision's allocator draw (ECO
  function record).

## RTL freeze

The RTL was frozen at commit `ccf4947` (first line of `RTL_FREEZE`). Two
report-driven changes followed, each recorded in the design review record:
the ring node now uses both edges of ring_clk (DR-18), which removed most
of the ring domain's hold delay cells, and the top's synthesis keeps its
registers one for one with the RTL, so that sign-off's RTL comparison can
pair them (correlation record, section 7). `make port-trace` compares the
top's port traces of the frozen RTL with the current RTL over the ten
bench runs, and they must not differ in any cycle; after the ring change
all ten were identical (ring hold record).

## Layout

| Level | Picture | Run |
|---|---|---|
| ndps_slice (62 x 180 um), placed | [doc/images/ndps_slice_placed.png](doc/images/ndps_slice_placed.png) | close-1 (close-2 starts from it) |
| ndps_slice, routed | [doc/images/ndps_slice_routed.png](doc/images/ndps_slice_routed.png) | close-2 |
| ndps_search (96 x 180 um), placed | [doc/images/ndps_search_placed.png](doc/images/ndps_search_placed.png) | close-1 (5 ps) |
| ndps_search, routed | [doc/images/ndps_search_routed.png](doc/images/ndps_search_routed.png) | close-1, first ECO round |
| ndps_top (392 x 196 um), placed | [doc/images/ndps_top_placed.png](doc/images/ndps_top_placed.png) | top-5 (top-5n and top-5m start from it) |
| ndps_top, routed | [doc/images/ndps_top_routed.png](doc/images/ndps_top_routed.png) | top-3 (first pass) |

## Documents

- [Design specification](doc/specification.rst): structure, clocking,
  floorplan, clock trees and budgets.
- [Interface specification](doc/interface.rst): ports, registers, report
  format, ring frames, arithmetic and resets.
- [Integration notes](doc/integration.rst).
- [Design review record](doc/design_review.rst).
- [Run records](runs/README.rst), among them the closure records of the
  first and second round (runs/closure.rst, runs/closure2.rst), the timing
  correlation record (runs/correlation.rst), the ring hold record
  (runs/ring_hold.rst), the ECO function record (runs/eco_function.rst)
  and the ECO layout record (runs/eco_revision.rst).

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
partition's, and 3 for the flow. In the flow the levels are synthesized as
parallel make jobs, after which the slice's placement, floorplan checks and
early run go beside the reset check and the other two early runs. The
mutants check has no setting of its own for parallel runs, so it is sped
up only through `-j`, and the top's mutants are its longest part.

The times below come from clean clones of commits `8857fb9` and `e2aa70e`
with an empty HOME, each run with `CI_THREADS=8` (top 3, slice 2, search
2, flow 1) while other runs held the machine's load between 11 and 22 on
its 15 cores. Both passed all 11 steps, in 1,653 s and 1,380 s, against
46 minutes for the serial steps on commit `2f10575`. With one core the
flow is the longest lane. A clean clone of commit `52f114a` (flow of the
closure round, top synthesis keeping its registers) passed all 11 steps in
1,560 s at `CI_THREADS=8` while the partitions were being routed. Clean
clones of commits `aae83ab` and `6c6f06e` (flow of the second closure
round, hand-off and ECO layout targets) passed all 11 steps in 1,414 s at
`CI_THREADS=6` and 1,347 s at `CI_THREADS=5`, while layout and sign-off
runs held the rest of the machine; the later commits change documents
only.

| Step | Cores | `8857fb9` | `e2aa70e` |
|---|---|---|---|
| function-ndps_top | 3 | 1,484 s | 1,180 s |
| function-ndps_slice | 2 | 1,050 s | 769 s |
| function-ndps_search | 2 | 1,082 s | 780 s |
| synth | 1 | 719 s | 517 s |
| place-ci | 1 | 209 s | 161 s |
| check-floorplan | 1 | 3 s | 2 s |
| early-ndps_slice | 1 | 168 s | 138 s |
| check-floorplan-case | 1 | 191 s | 148 s |
| reset-xcheck | 1 | 94 s | 104 s |
| early-ndps_search | 1 | 154 s | 177 s |
| early-ndps_top | 1 | 114 s | 133 s |
| whole run | 8 | 1,653 s | 1,380 s |

The 15-core split was not run whole, since the machine was shared. Its
parts were run with the same commands from a clean clone of commit
`5d27ce0` (later RTL, bench and top synthesis) at a similar load, in two
batches of at most 8 cores. The top's function run at 6 cores took 870 s
beside the flow at 2 cores, which took 929 s (synthesis 370 s), and the
slice's and search partition's function runs at 3 cores each took 684 s
and 719 s.

`runs/signoff.csv` is written by `signoff run --record` and holds each
level's main figures from its last whole run. `make pictures` and
`make pictures-routed` draw the layout pictures in `doc/images`.

`make` builds every level of both revisions to GDS, and `make handoff`
gathers in `build/handoff/base` and `build/handoff/eco` each level's GDS,
netlist, SPEF, SDC by mode, setup and hold reports for each mode and
corner, the partitions' LEF and Liberty views, the flat timing reports and
the port-trace comparison, with a manifest of each file's revision, level,
commit and sha256. `make signoff` runs the
sign-off command at every level and the project's own checks: flat timing
across the hierarchy, utilization, top channels, keep-out, SLVT share,
clock slew and IR drop of the two levels added (`make checks-final`, with
`make checks-cases` for their failing inputs), the scan shift through every
chain (`make scan-shift`), the reset check and the port-trace comparison.
