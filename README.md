# Gardena-NDPS

Gardena-NDPS is the ranging NDP multi-user separator of a Wi-Fi 7 access
point. It takes the FFT output of four receive chains during the four LTF
symbols of a trigger-based ranging NDP, separates up to eight stations by
their cover code and tone group, and reports the first-path arrival time and
peak power of every station on every antenna to the MAC. It is implemented
in ASAP7 at 960 MHz as three levels: four hardened antenna slices, one
hardened search partition, and the top with the job table, read allocator,
corner-turn crossbar, report port and configuration ring.

![Top level after its first ECO round, run top-10](doc/images/ndps_top_routed.png)

The design is **not signed off**: the slice is, the search partition
and the top are not. The slice's close-4 database went through a fourth
ECO round (close-5), which kept M3 out of a strip along the edge of the
SRAM where the router had left its one violation; its whole sign-off run
with `--record` ends `SIGNOFF PASS` (28 passed). The search partition's
close-1 database after its first ECO round ends `SIGNOFF OPEN` with its
4 router violations at the keep-out's west edge open alone; a second ECO
round with an M4 strip beside the keep-out (search-3) left 4 there as
well. The top was laid out again (top-10) after a report-driven RTL
change: the crossbar's bank register, which drove the selects of both
halves across the search partition, is now held once in each half
(DR-19). On the same floorplan and flow its global route reads -71.2 ps
(top-5m: -427.2 ps) and its detailed route ended with 59 violations
(top-7: 497). After its first ECO round, sign-off's checks (`--only`, not
a whole run) read setup -28.0 ps at SS on 7 endpoints (top-8 after the
same round: -551.7 ps on 362), hold passing, 7 pins over the slew limit
(top-8: 710), port-register skew 82.3 ps against 52.1 ps and 1 router
violation (a short of VSS to a gated clock net); the RTL comparison,
equivalence, crossings and placement pass, and LVS traces the one short.
DRC, IR drop, gate-level simulation and mutants were not run on it. The allocator loop
reads +112.0 ps against the 150 ps margin. The ECO revision was laid out
on top-8 only, and the release run was not made. Every miss is a row of
`signoff/pending`.

## Targets and results

Run close-5 (slice) used the tree stage of commit `11c1118`, the ECO
stage of commits `606ca8b` (two rounds) and `7593205` (third round), both
as run close-4, and the fourth ECO round of commit `c11b264`; its whole
sign-off run was made with `--record` on the files of commit `fa0417e`. The
search partition's close-1 database (flow of commits `ed2fd68` and
`fb1bd60`) went through the ECO stage of commit `4f3fe89` (first round).
Run top-7 routed top-5m's global route (tree of commit `4473de2`, with the
slice's close-1 views) in detail with the flow of commit `606ca8b`; runs
top-8 and top-9 took its route through the first and second ECO round of
commit `c11b264` with close-4's slice views. The search partition's whole
run was made with `--record` (runs/signoff.csv) from commits `606ca8b` to
`7593205`, which differ in the flow only; top-8's whole run was made
without it on the files of commit `6de67b4`, with close-5's and the
search partition's layouts and views. Run eco-8 laid the ECO revision out
on top-8 with the ECO stage of commit `eed6dd3`, and its sign-off checks
(`--only`, not a whole run) ran on the files of commit `6de67b4`; the
hand-off was gathered on the files of commit `72e003f`. Run top-10 was
synthesized and placed, and its tree and global route built, from the
files of commit `6bcaebc` (DR-19's RTL, flow of commit `d9c3f1c`); its
detailed route used the same flow, its final stage on the route (top-10r)
the flow of commit `ed9b855`, and its first ECO round and final stage
the flow of commit `d1c1cb9`. The sign-off checks on top-10r and top-10
ran with `--only` on the files of commit `4b972bf`. Run search-3 took the
search partition's first round through a second round with the ECO stage
of commit `ed9b855` (its first two tries, commit `f153e3d` and an
uncommitted form of the fallback, stopped with DRT-1231), and its
`--only routing` check ran on the files of commit `4b972bf`; the own
checks on top-10r and top-10's netlists ran from the working tree at
commits `eaf9dcc` (`make reset-xcheck`), `244f18c` (`make scan-shift`)
and `a8e8f1f` (`make checks-final`), which do not differ in the checks'
scripts. Figures from the first pass name its runs (route-2, route-3,
top-3) and are on the frozen RTL of commit `ccf4947`. Timing is setup at
SS and hold at FF with 5 % OCV.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Search time, 8 users x 4 antennas, b = 1 | at most 32,768 cycles | 32,319 cycles | bench `test=workload` | met |
| Bins per sweep b | 1 or 2 | 1 | synth-1, place-2 | chosen |
| Bench coverage, lines / branches | 90 % / 90 % | top 99.6 / 99.1 %, slice and search 100 / 100 % | coverage at each level (first pass) | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 18, slice 29 / 19, search 29 / 20 | mutants at each level (first pass) | met |
| Slice whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 passed | close-5, whole run (recorded) | met |
| Slice setup / hold, extracted, in sign-off | 0 / 0 | +5.1 ps / +12.8 ps (close-4: +5.5 / +13.0 ps) | close-5, whole run | met |
| Slice router violations, DRC, LVS | 0 / pass / pass | 0 / pass / pass (close-4: 1 M3 spacing at SRAM bank 3) | close-5, whole run | met |
| Slice port-register skew / clock slew at TT | 52 ps / 60 ps | 45.2 ps / 29.3 ps (close-2: 61 ps / 106 ps) | close-5, whole run | met |
| Slice slew limits | 320 ps | pass | close-5, whole run | met |
| Slice hold buffers after the tree | | 488 (1,048 in the first pass) | close-4 | |
| Search setup / hold, extracted, in sign-off | 0 / 0 | +7.9 ps / +3.1 ps | close-1, first ECO round, whole run (recorded) | met |
| Search slew limits | 320 ps | pass | close-1, first ECO round, whole run | met |
| Search router violations | 0 | 4 at the keep-out's west edge (31 in route-3; 4 again after a second round with a strip beside the keep-out, search-3) | close-1, first ECO round, whole run; search-3, `--only routing` | open |
| Search utilization | 54 % | 55.40 % (7,855 um2 in 14,179 um2) | close-1, first ECO round, `make checks-final` | open |
| Search hold buffers after the tree | | 717 (2,558 in the first pass) | close-1, 5 ps | |
| Top hold buffers after the tree | | 14, the repair stopping at -183.6 ps on the ring's scan hops; the first ECO round put in 504 (top-5m's tree: 1,513; first pass: 3,971) | top-10 (top-5m) | |
| Top global route overflow | 0 | 0 after 3 passes (2 min; top-5m: 25 passes, 11 min) | top-10 | met |
| Top setup / hold on the global route's estimates | 0 / 0 | -71.2 ps / -180.5 ps (top-5m: -427.2 / -15.2 ps; top-4: -574.4 / -349.3 ps) | top-10 | open |
| Top router violations | 0 | 1 in sign-off after top-10's first ECO round (a short of VSS to a gated clock net on M4); 57 on its route before the round (top-7's route: 497); top-8 after its round: 9 (top-3: 15,840) | top-10, `--only`; top-10r; top-8, whole run | open |
| Top setup / hold, extracted, in sign-off | 0 / 0 | -28.0 ps (7 of 7,761 endpoints, report_ready to the report port's clock gate) / pass after top-10's first ECO round; on its route before the round: -83.3 / -183.5 ps; top-8 after its round: -551.7 ps (362 endpoints, crossbar) / pass | top-10, `--only`; top-10r; top-8, whole run | open |
| Top slew limits in sign-off | 320 ps | 7 pins over at SS after top-10's first ECO round (worst 362.5 ps at a crossbar register's D pin), capacitance passes; 210 on its route before the round; top-8: 710, worst 1.42 ns | top-10, `--only`; top-10r; top-8, whole run | open |
| Top LVS | pass | 1 short on top-10 after its first ECO round (VSS to a gated clock net, the router's short); pass on top-8 (top-7: 39 shorts; top-3: 353) | top-10, `--only lvs`; top-8, whole run | open |
| Top DRC | pass | pass on 160 of the die's 800 windows on top-8 (top-3: 16 rules failed); not run on top-10 | top-8, whole run | open |
| Top clocks and crossings in sign-off | pass | crossings pass; clocks fail on port-register skew, 82.3 ps against 52.1 ps (5 of 85 registers, crossbar delay-line registers; top-8 passed) | top-10, `--only`; top-8, whole run | open |
| Flow's final timing against sign-off, same database | agree | equal to 0.1 ps once the final stage reads its SPEF | correlation record | met |
| Top RTL comparison | pass | pass on top-10's, top-10r's and top-8's final netlists (register-keeping synthesis); 1,243 registers differed in top-3's | top-10, `--only`; top-8, whole run | met |
| Allocator loop slack | at least 150 ps | top-10: +7.9 ps after the tree, +112.3 ps on the global route's estimates, +76.2 ps on its route, +112.0 ps after its first ECO round (final stage); top-5m to top-9: +3.2, -43.3, -87.9 (top-7's route), -119.2 (top-8), -43.9 ps (top-9) | top-10, top-10r; top-5m to top-9 | open |
| Ring domain hold cells at the top | | 265 after the tree (1,443 in top-3) | top-4 | |
| Flat timing across the hierarchy (own check) | 0 / 0 | top-10r (no ECO round): func setup -147.3 ps at SS (scan_in[6] into u_slice2's chain; top alone -83.3 ps), hold -183.5 ps at FF (the ring's scan hops); shift setup passes, hold -55.3 ps (top-8: setup -552.0 ps, hold -29.5 ps, shift hold -4.5 ps) | `make checks-final` on close-5, search close-1 and top-10r | open |
| Own final checks: utilization, channels, keep-out, SLVT share, clock slew, IR drop | pass | slice and top pass, IR drop passes at every level and summed; search fails utilization (55.40 % against 54 %) and 2 routed M1 to M4 shapes in its keep-out (the router's shorts at its west edge) | `make checks-final` on close-5, search close-1 and top-10r | open |
| Own checks fail on bad inputs | 9 of 9 | 9 of 9 cases fail on the item named | `make checks-cases` on close-5, search close-1 and top-8 | met |
| Scan shift through every chain, final netlists (own check) | pass | slice (3 chains, 763 cycles), search (2 chains, 2,153 cycles) and whole chip (16 chains, 2,153 cycles) pass; the bad chains are refused | `make scan-shift` on close-5, search close-1 and top-10r (and top-8) | met |
| Reset X check, synthesized netlists (own check) | pass | pass at all three levels (top: top-10's netlist after DR-19); the bad input is refused | `make reset-xcheck` | met |
| Port traces of the frozen RTL against the current RTL | no difference | 10 of 10 runs identical after DR-19 | `make port-trace` | met |
| ECO revision: cells added (function) | at most 150, under 120 gates | 84 (16 flops, 68 gates) | `make eco-size` | met |
| ECO revision: worst-case report time | stated | 66,345 cycles (base 66,225) | `make eco-schedule` | given |
| ECO revision function checks | pass | lock, design, bench, coverage, mutants pass | ECO function record | met |
| ECO revision: cells added / moved in the layout | at most 150 / 400 | 146 / 0 on the routed top-8 (equiv, frozen and placement pass in sign-off); 146 / 0 on the placed top-4 | ECO layout record, top-8 | met |
| ECO revision: allocator setup after the patch | 0 | -1,759.8 ps into the mask registers in sign-off on the routed top-8 (-184.7 ps on the stage's placement estimates; placed top-4: -245.8 ps) | ECO layout record, top-8 | open |
| ECO revision: router violations of the ECO route | 0 | 29 (13 at the partitions' north edges, 16 between nets) | ECO layout record, top-8 | open |
| SLVT share | at most 28 % of cells | 0 % at synthesis | synth-1 | met |
| Slice cells (estimate 20,000) | | 20,190 synthesized | synth-1 | |
| Search cells (estimate 24,000) | | 62,120 synthesized | synth-1 | over |
| Top cells (estimate 10,000) | | 22,274 synthesized (22,176 before DR-19) | register-keeping synthesis, top-10 | over |

## What is open

- Sign-off: the slice passes (close-5). The search partition's whole run
  (close-1, first ECO round) ends OPEN on its 4 router violations at the
  keep-out's west edge. The top's last whole run (top-8, first ECO round)
  failed on setup, slew and capacitance limits and routing, with LVS and
  DRC passing; the checks run on top-10 after its first ECO round
  (`--only`) fail on setup (-28.0 ps), slew (7 pins), port-register skew
  and routing and LVS (1 short), and DRC, IR drop, gate-level simulation
  and mutants were not run on it. Every miss is a row of
  `signoff/pending`.
- Search partition: the first round's 4 violations sit where M4 wires
  meet the keep-out obstruction's west edge; the second round re-routed
  the die after DRT-1231 and left 235. The M4 obstruction's west edge
  stands at x = 47.547 um, midway between M3 tracks, and the violations
  are M4 shapes, 0 to 56 nm from or into it, of nets from registers
  placed against the edge that climb to M5 to cross the keep-out. A
  placement margin beside the keep-out, which would leave those vias
  room, has not been tried. A second round that kept M4 out of a 0.1 um
  strip along the edge (search-3, after two stops with DRT-1231 on one
  scan input, whose neighbourhood the stage now frees first) left 4
  violations at other places along the same edge. The partition is also over its utilization
  target (55.40 % against 54 %): its synthesized logic and flops alone
  fill 52.2 % of its free area.
- Top: top-8's setup miss (-551.7 ps in sign-off, 362 endpoints) had two
  causes. 203 endpoints ran from one crossbar register per engine whose
  selects crossed the search partition; the register is now held in
  each half (DR-19), and top-10's route reads -83.3 ps in the final
  stage, on the report port's lookup paths and the allocator's enable
  paths. The other cause was top-8's ECO round's repair: it saw no
  wire on the nets that it made, and the legalizer moved its buffers off
  the search partition into the channels (wire5144 drove 70.8 fF across
  the partition). The ECO stage now repairs again after legalization
  (top-10: 36 cells moved more than 5 um, none after one pass). A form
  that estimates the new nets from their places and routes every net
  globally again after the repairs stopped top-10's ECO route with
  DRT-0206 and is a level setting, off by default. Top-10's first ECO
  round, in the SPEF-only form, left setup -28.0 ps on 7 endpoints (the
  port report_ready to the report port's clock gate, 196 um of wire),
  7 slew pins, port-register skew 82.3 ps at five crossbar delay-line
  registers, and 1 router violation (VSS short to a gated clock net on
  M4); no second round was run. The allocator loop stays short of the
  150 ps that the ECO needs (+112.0 ps). A second hold repair in the
  tree stage (commit `e8ff2df`) put 142 buffers among the ring's scan
  hops and sent the global route into 44 congestion passes that detoured
  the clock trunks (hold -254.1 ps); it was reverted, and the ECO round
  repaired those hops (504 hold buffers, hold passes in sign-off).
- Top-7's tree was built with the slice's close-1 views (insertion 236.2
  ps at SS); close-5's views give 238.1 ps.
- ECO revision: the layout stage (flow/eco_revision.tcl) ran on the
  routed top-8 (146 cells added, none moved; equivalence, frozen and
  placement pass in sign-off), but times the new cells on placement
  estimates: -184.7 ps into the mask registers in the stage, -1,759.8 ps
  in sign-off on the extracted wires, with 16 new outputs over their
  capacitance limit (the new gates drive the allocator's wires unbuffered),
  2 loss-counter clock pins at 60.04 ps at TT, 30 router violations in
  sign-off and 6 LVS shorts among the allocator's nets. With the base's SPEF read, the stage stopped in the
  timer after the edit (signal 11). The ECO revision's whole sign-off run
  was not made; only the checks listed in the ECO layout record ran.
- Hand-off: `make handoff HANDOFF_REBUILD=0` gathered all 124 files of
  both revisions (close-5, the search partition's close-1 and top-8 as
  the base; the ECO revision laid out on top-8) with their manifest, on
  the files of commit `72e003f`. The layouts in it are not signed off:
  its flat timing reports fail (base: setup -552.0 ps, hold -29.5 ps;
  ECO revision: setup -1,760.1 ps, hold -30.7 ps), and its port-trace
  reports pass (10 of 10 runs identical; the ECO revision's conflict-free
  runs identical to the base).
- `make checks-final` on close-5, the search partition's close-1 and
  top-10r fails on flat timing (func setup -147.3 ps at SS, hold -183.5
  ps at FF; shift hold -55.3 ps; top-10r has had no ECO round) and on the
  search partition's utilization and keep-out wires; the slice's and the
  top's final checks and the IR drop of every level pass. The scan shift
  through every chain passes on the final netlists of close-5, the
  search partition's close-1 and top-10r, and the reset X check passes
  on the synthesized netlists with top-10's. `make checks-cases` last ran
  on top-8 (9 of 9 bad inputs fail on the item named). The release run
  (`make signoff` from a clean checkout) was not made.
- Six mutant survivors remain in the base bench (listed in the first
  pass's records), and six in the ECO revision's allocator draw (ECO
  function record).

## RTL freeze

The RTL was frozen at commit `ccf4947` (first line of `RTL_FREEZE`). Two
report-driven changes followed, each recorded in the design review record:
the ring node now uses both edges of ring_clk (DR-18), which removed most
of the ring domain's hold delay cells, the crossbar's bank register is
held once in each half so that no select crosses the search partition
(DR-19), and the top's synthesis keeps its
registers one for one with the RTL, so that sign-off's RTL comparison can
pair them (correlation record, section 7). `make port-trace` compares the
top's port traces of the frozen RTL with the current RTL over the ten
bench runs, and they must not differ in any cycle; after the ring change
all ten were identical (ring hold record), and again after DR-19 (fifth
closure record, section 1).

## Layout

| Level | Picture | Run |
|---|---|---|
| ndps_slice (62 x 180 um), placed | [doc/images/ndps_slice_placed.png](doc/images/ndps_slice_placed.png) | close-1 (close-2 and close-4 start from it) |
| ndps_slice, routed | [doc/images/ndps_slice_routed.png](doc/images/ndps_slice_routed.png) | close-5 |
| ndps_search (96 x 180 um), placed | [doc/images/ndps_search_placed.png](doc/images/ndps_search_placed.png) | close-1 (5 ps) |
| ndps_search, routed | [doc/images/ndps_search_routed.png](doc/images/ndps_search_routed.png) | close-1, first ECO round |
| ndps_top (392 x 196 um), placed | [doc/images/ndps_top_placed.png](doc/images/ndps_top_placed.png) | top-5 (top-5n and top-5m start from it) |
| ndps_top, routed | [doc/images/ndps_top_routed.png](doc/images/ndps_top_routed.png) | top-10 (first ECO round) |

## Documents

- [Design specification](doc/specification.rst): structure, clocking,
  floorplan, clock trees and budgets.
- [Interface specification](doc/interface.rst): ports, registers, report
  format, ring frames, arithmetic and resets.
- [Integration notes](doc/integration.rst).
- [Design review record](doc/design_review.rst).
- [Run records](runs/README.rst), among them the closure records of the
  first to fifth round (runs/closure.rst, runs/closure2.rst,
  runs/closure3.rst, runs/closure4.rst, runs/closure5.rst), the timing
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
runs held the rest of the machine. A clean clone of commit `7593205`
(third ECO round, final stage reading its constraints after the SPEF)
passed all 11 steps in 2,369 s at `CI_THREADS=4` (one core for each
lane) while three whole sign-off runs held nine more cores. A clean
clone of commit `dfe2e09` with an empty HOME passed all 11 steps in 905 s
at `CI_THREADS=10` while one sign-off run held three more cores. A clean
clone of commit `eed6dd3` (fourth ECO round, ECO revision stage on
placement estimates) with an empty HOME passed all 11 steps in 2,666 s at
`CI_THREADS=4` while three layout and sign-off runs held the rest of the
machine, and a clean clone of commit `13aa971` (all flow, pending and
record changes of the fourth closure round) with an empty HOME passed
all 11 steps in 708 s at `CI_THREADS=12`. A clean clone of commit
`eaf9dcc` (DR-19's RTL, the ECO stage's estimates and global route) with
an empty HOME passed all 11 steps in 2,594 s at `CI_THREADS=4` while the
top's and the search partition's routes held the rest of the machine;
the top's mutant survivors were the same three as before DR-19. A clean
clone of commit `4b972bf` passed all 11 steps in 2,357 s at
`CI_THREADS=4` beside the top's ECO round, and a clean clone of commit
`1785374` (the ECO stage's level setting, the pending rows of top-10r)
passed all 11 steps in 2,129 s at `CI_THREADS=4`. A clean clone of
commit `b2a03fc` (all flow, pending and record changes of the fifth
closure round) with an empty HOME passed all 11 steps in 635 s at
`CI_THREADS=14` on an otherwise idle machine; the later commits change
the README only.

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
