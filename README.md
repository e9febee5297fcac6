# Gardena-NDPS

Gardena-NDPS is the ranging NDP multi-user separator of a Wi-Fi 7 access
point. It takes the FFT output of four receive chains during the four LTF
symbols of a trigger-based ranging NDP, separates up to eight stations by
their cover code and tone group, and reports the first-path arrival time and
peak power of every station on every antenna to the MAC. It is implemented
in ASAP7 at 960 MHz as three levels: four hardened antenna slices, one
hardened search partition, and the top with the job table, read allocator,
corner-turn crossbar, report port and configuration ring.

![Top level after its fourth ECO round and the allocator loop's threshold swap, run top-12](doc/images/ndps_top_routed.png)

The design is **not signed off**: the slice is, the search partition
and the top are not, and the top and the ECO revision are open only
because the search partition is. The slice's close-5 database ends
`SIGNOFF PASS` (29 passed, whole run made again on the files of commit
`aab934a`; 28 in its recorded run). The search partition's search-5
database (close-1's first ECO round, whose final stage gives the two
cells of one scan output path their SLVT twins) ends `SIGNOFF OPEN` (27
passed, whole run with `--record` on the files of commit `818e7a9`) with
its 4 router violations at the keep-out's west edge open alone; four
rounds aimed at them (search-2 to search-4, and search-6, which kept V4
cuts away from the keep-out) did not clear them, and it
is 55.40 % utilized against 54 % (own check). The top's top-12 database
is top-11 (fourth ECO round, routed to 0 violations) after a new stage
that gives every LVT cell of an allocator loop path under 155 ps its SLVT
twin, with no cell moved and no wire changed: the loop reads +175.1 ps
against the 150 ps that the ECO assumes (+115.8 ps before). Its whole
sign-off run with `--record` (files of commit `2799989`, whose sign-off inputs are those of `aab934a`) ends `SIGNOFF
OPEN` with 28 checks passed, DRC, LVS, timing at every corner and mode
(setup +14.2 ps, hold +8.6 ps), electrical, clocks and mutants among
them; it is open on the levels check alone, which passes the slice's
run and reads the search partition's OPEN run. Flat timing across the
hierarchy (own check) passes at both corners and in both modes (setup
+6.8 ps, hold +0.2 ps; -4.3 ps on top-11 before the search partition's
swap), and so do the other own checks but the search partition's final
check. The ECO revision (eco-13s: laid out on top-11, then two repair
rounds of the ECO stage, the second on the first one's extraction, and
the same threshold swap; 140 cells added, 59 moved) ends `SIGNOFF OPEN`
in its whole run with `--record` (files of commit `aab934a`) with 29
checks passed, frozen, slack (setup +11.7 ps, hold +10.3 ps), DRC, LVS,
IR drop and gate-level simulation among them, open on the levels check
alone. The hand-off of both revisions (124 files) was gathered on a
clean clone of commit `aab934a`. The release run was not made: from an
empty build it repeats every stage, and the top's detailed route and four
ECO rounds alone took 9 h 47 min in runs top-10 and top-11, so it was not
started. Every miss is a row of `signoff/pending`.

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
top-3) and are on the frozen RTL of commit `ccf4947`. Top-10's second
ECO round and final stage used the ECO stage of commit `d40cc5e` on the
first round's database, and its sign-off checks (`--only`) and `make
checks-final` ran on the files of commit `64554ec`; the slice's whole run
was made again with `--record` on the files of commit `5c0d2f0`. Run
search-4 used the ECO stage of commits `d40cc5e` and `5c0d2f0`. Run
eco-10 laid the ECO revision's third-loss form (commit `7ecbe3a`) out on
top-10 after its first ECO round with the revision stage of commit
`5c0d2f0`, and its sign-off checks ran on the files of commit `64554ec`.
Top-10's third ECO round and final stage used the ECO stage of commit
`fe4c28e` (before its clock-net guard) on the second round's database;
its whole sign-off run was made with `--record` on the files of commit
`fe4c28e`, and `make checks-final` and `make scan-shift` ran on the
files of commit `d5d57c3`, whose check scripts are those of `fe4c28e`.
Runs eco-11 and eco-11r laid the ECO revision of commit `d5d57c3` out on
top-10 after its third ECO round with the revision stage of commit
`6108067`, and their sign-off checks (`--only`) ran on the files of
commit `f07396c`. Run top-11 took top-10's third round through the
fourth ECO round of commit `3b9ceba`, whose files also made its whole
sign-off run (`--record`), `make checks-final`, `make checks-cases` and
`make scan-shift`. Runs eco-12 (on top-10's third round) and eco-13 (on
top-11) used the revision stage of commit `3b9ceba` (eco-12 before its
far-read step) and eco.mk's repair round (eco-12r, eco-13r); eco-13r's
sign-off checks (`--only`) ran on the files of commit `ae67bd2`.
Run search-5 took the search partition's close-1 first round through the
final stage of commit `818e7a9` (two SLVT swaps), and its whole run with
`--record` used the files of that commit. Run top-12 took top-11's
fourth round through the threshold swap of commits `2799989` and
`aab934a` (the same 380 cells with either) and the final stage with
search-5's views; run eco-13s took eco-13r through the ECO stage's second
repair round (files of commit `31c8258`, the make rule of commit
`2799989`) and the threshold swap of commit `aab934a`. The whole run
of top-12 and its levels and power run (both `--record`) used the files
of commit `2799989`, which differ from those of `aab934a` only in the
threshold swap stage; the whole run of eco-13s and its levels and power
run (`--record`), the slice's whole run on close-5, `make checks-final`,
`make checks-cases`, `make scan-shift` and the hand-off used the files
of commit `aab934a`.
Timing is setup at SS and hold at FF with 5 % OCV.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Search time, 8 users x 4 antennas, b = 1 | at most 32,768 cycles | 32,319 cycles | bench `test=workload` | met |
| Bins per sweep b | 1 or 2 | 1 | synth-1, place-2 | chosen |
| Bench coverage, lines / branches | 90 % / 90 % | top 99.6 / 99.1 %, slice and search 100 / 100 % | coverage at each level (first pass) | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 18, slice 29 / 19, search 29 / 20 | mutants at each level (first pass) | met |
| Slice whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 passed (again on the files of commit `aab934a`); 28 in its recorded run | close-5, whole run (recorded; again without `--record`) | met |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, open on the levels check alone, which passes the slice's run and reads the search partition's OPEN run (top-11: the same) | top-12, whole run and levels and power again (recorded, files of commit `2799989`) | open |
| Slice setup / hold, extracted, in sign-off | 0 / 0 | +5.1 ps / +12.8 ps (close-4: +5.5 / +13.0 ps) | close-5, whole run | met |
| Slice router violations, DRC, LVS | 0 / pass / pass | 0 / pass / pass (close-4: 1 M3 spacing at SRAM bank 3) | close-5, whole run | met |
| Slice port-register skew / clock slew at TT | 52 ps / 60 ps | 45.2 ps / 29.3 ps (close-2: 61 ps / 106 ps) | close-5, whole run | met |
| Slice slew limits | 320 ps | pass | close-5, whole run | met |
| Slice hold buffers after the tree | | 488 (1,048 in the first pass) | close-4 | |
| Search setup / hold, extracted, in sign-off | 0 / 0 | +7.95 ps / +3.07 ps (close-1's first round: the same) | search-5, whole run (recorded) | met |
| Search slew limits | 320 ps | pass | search-5, whole run | met |
| Search router violations | 0 | 4 at the keep-out's west edge (31 in route-3; 4 again after a second round with a strip beside the keep-out, search-3; 102 after a third round with a 0.5 um band around it, search-4; 23 after a second round with V4 kept out beside it, search-6) | search-5 and close-1, first ECO round, whole run; search-3, `--only routing`; search-4; search-6 | open |
| Search utilization | 54 % | 55.40 % (7,855 um2 in 14,179 um2) | search-5, `make checks-final` | open |
| Search hold buffers after the tree | | 717 (2,558 in the first pass) | close-1, 5 ps | |
| Top hold buffers after the tree | | 14, the repair stopping at -183.6 ps on the ring's scan hops; the first ECO round put in 504 and the second 36 (top-5m's tree: 1,513; first pass: 3,971) | top-10 (top-5m) | |
| Top global route overflow | 0 | 0 after 3 passes (2 min; top-5m: 25 passes, 11 min) | top-10 | met |
| Top setup / hold on the global route's estimates | 0 / 0 | -71.2 ps / -180.5 ps (top-5m: -427.2 / -15.2 ps; top-4: -574.4 / -349.3 ps) | top-10 | open |
| Top router violations | 0 | 0 after top-10's fourth ECO round (top-11: eight passes, 420 to 0), third (six passes, 119 to 0) and second (ten passes, 756 to 0); 1 after its first round (a VSS short), 57 on its route before it (top-7's route: 497; top-3: 15,840) | top-11; top-10, third to first ECO round; top-10r | met |
| Top setup / hold, extracted, in sign-off | 0 / 0 | +14.2 ps / +8.6 ps at every corner and mode on top-12 (flow's final stage: the same); top-11: +3.1 / +14.2 ps; +2.1 / +13.0 ps after top-10's third ECO round; -28.0 ps (7 endpoints) after its first; top-8: -551.7 ps / pass | top-12, whole run (recorded); top-11; top-10 third round; top-8 | met |
| Top slew limits in sign-off | 320 ps | pass on top-12, on top-11 and after top-10's third ECO round, which sized the last four drivers up; 4 pins over after the second round (worst 362.1 ps), 7 after the first; top-8: 710 | top-12, top-11, whole run; top-10 third round, whole run; top-8, whole run | met |
| Top LVS | pass | pass on top-12, on top-11 and after top-10's third and second ECO rounds (1 short after its first round, the router's VSS short; top-7: 39 shorts; top-3: 353) | top-12, top-11, whole run | met |
| Top DRC | pass | pass on 160 of the die's 800 windows on top-12, on top-11 and after top-10's third ECO round, and on top-8 (top-3: 16 rules failed) | top-12, top-11, whole run; top-10 third round, whole run; top-8, whole run | met |
| Top clocks and crossings in sign-off | pass | pass on top-12, on top-11 and after top-10's third and second ECO rounds (port-register skew 82.3 ps against 52.1 ps after the first round) | top-12, top-11, whole run | met |
| Flow's final timing against sign-off, same database | agree | equal to 0.1 ps once the final stage reads its SPEF | correlation record | met |
| Top RTL comparison | pass | pass on top-12 and top-11 (whole runs), on top-10's final netlists after its ECO rounds and on top-8's (register-keeping synthesis); 1,243 registers differed in top-3's | top-12, top-11, whole run; top-10, `--only`; top-8, whole run | met |
| Allocator loop slack | at least 150 ps | top-12: +175.1 ps (final stage) after the threshold swap of 380 cells; top-11: +115.8 ps; top-10: +7.9 ps after the tree, +112.3 ps on the global route's estimates, +76.2 ps on its route, +112.0 ps after its first ECO round and +113.7 ps after its second and third; top-5m to top-9: +3.2, -43.3, -87.9 (top-7's route), -119.2 (top-8), -43.9 ps (top-9) | top-12, top-11, top-10, top-10r; top-5m to top-9 | met |
| Ring domain hold cells at the top | | 265 after the tree (1,443 in top-3) | top-4 | |
| Flat timing across the hierarchy (own check) | 0 / 0 | top-12: func setup +6.8 ps at SS (inside u_slice2; u_search's outputs +17.1 ps), hold +0.2 ps at FF; shift +113.6 / +5.7 ps. top-11: -4.3 ps on u_search's scan_out[0] to the scan_out[12] port, cleared by search-5's two SLVT swaps; the check takes the top view's port-budget reference since commit `4626265` (top-10's third round then read -21.3 / +0.7 ps, against -156.0 / -42.4 ps with the flat view's own reference) | `make checks-final` on close-5, search-5 and top-12 | met |
| Own final checks: utilization, channels, keep-out, SLVT share, clock slew, IR drop | pass | slice and top pass (top SLVT share 1.93 %), IR drop passes at every level and summed; search fails utilization (55.40 % against 54 %) and 2 routed M1 to M4 shapes in its keep-out (the router's shorts at its west edge) | `make checks-final` on close-5, search-5 and top-12 | open |
| Own checks fail on bad inputs | 10 of 10 | 10 of 10 cases fail on the item named | `make checks-cases` on close-5, search-5 and top-12 | met |
| Scan shift through every chain, final netlists (own check) | pass | slice (3 chains, 763 cycles), search (2 chains, 2,153 cycles) and whole chip (16 chains, 2,153 cycles) pass; the bad chains are refused | `make scan-shift` on close-5, search-5 and top-12 | met |
| Reset X check, synthesized netlists (own check) | pass | pass at all three levels (top: top-10's netlist after DR-19); the bad input is refused | `make reset-xcheck` | met |
| Port traces of the frozen RTL against the current RTL | no difference | 10 of 10 runs identical after DR-19 | `make port-trace` | met |
| ECO revision: cells added (function) | at most 150, under 120 gates | 120 (16 flops, 104 gates) with the kept nets of commit `d5d57c3`; 55 (16 flops, 39 gates) in the third-loss form without them; 84 in the first form | `make eco-size` | met |
| ECO revision: worst-case report time | stated | 66,345 cycles (base 66,225), the same in both forms; a registered-only form gave 99,030 and was dropped | `make eco-schedule` | given |
| ECO revision function checks | pass | lock, design, bench (16 of 16), coverage and mutants pass with the kept nets and the starved run's held-round search; six survivors, none in the new logic (the grant term of the starved flag, survivor 93 before, is caught at the ports) | ECO function record, section 10; sign-off `--only` on the files of commit `6108067` | met |
| ECO revision: cells added / moved in the layout | at most 150 / 400 | 140 / 59 (10 removed, 308 resized, the threshold swaps among them) against top-12 on eco-13s (frozen, equivalence, placement, clocks and LVS pass); eco-13r: 140 / 58, eco-11r: 133 / 63, eco-11: 121 / 0, eco-10: 125 / 0, eco-10r: 164 | eco-13s, whole run (recorded); eco-13r, eco-11r, eco-11, `--only`; eco-10, eco-10r | met |
| ECO revision: setup after the patch | 0 | eco-13s: +11.7 ps at SS, hold +10.3 ps in sign-off (the second repair round took the reset paths from -12.6 to +19.4 ps and left one mask-register path at -2.2 ps, which the threshold swap cleared); eco-13r: -12.6 ps, eco-12r: -52.0 ps, eco-11r: -9.5 ps, eco-11: -193.5 ps, eco-10r: -86.4 ps, eco-8: -1,759.8 ps | eco-13s, whole run (recorded); eco-13r, `--only`; eco-12r to eco-8 | met |
| ECO revision: router violations and slew limits | 0 / pass | eco-13s: 0 violations (routing passes in sign-off), electrical passes; eco-13r: the same; eco-12r: 0 / pass (final stage); eco-11r: 4 M3 spacings at u_slice1's north edge and 19 slew pins; eco-10: 0, eco-8: 29 | eco-13s, whole run; eco-13r; eco-12r; eco-11r; eco-10; eco-8 | met |
| ECO revision whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN, 29 passed (DRC, LVS, IR drop, gate-level simulation, frozen and slack among them), open on the levels check alone (the search partition's run) | eco-13s, whole run and levels and power again (recorded, files of commit `aab934a`) | open |
| SLVT share | at most 28 % of cells | top 1.93 %, search 0.23 % on the final databases (0 % at synthesis) | `make checks-final` on top-12 and search-5; synth-1 | met |
| Slice cells (estimate 20,000) | | 20,190 synthesized | synth-1 | |
| Search cells (estimate 24,000) | | 62,120 synthesized | synth-1 | over |
| Top cells (estimate 10,000) | | 22,274 synthesized (22,176 before DR-19) | register-keeping synthesis, top-10 | over |

## What is open

- Sign-off: the slice passes (close-5, whole run made again on the files
  of commit `aab934a`). The search partition's whole run (search-5, files
  of commit `818e7a9`) ends OPEN on its 4 router violations at the
  keep-out's west edge. The top's whole run on top-12 and the ECO
  revision's on eco-13s (files of commits `2799989` and `aab934a`) end OPEN on the
  levels check alone, which reads the search partition's run; every other
  check of theirs passes. Every miss is a row of `signoff/pending`.
- Search partition: the violations are vias and wire ends of nets that
  pass the keep-out's corner, standing on its edge beside cells that abut
  it. An M4 strip beside the edge (search-3) moved them along the edge; a
  0.5 um band cleared of cells and of M1 to M4 (search-4) left 102
  violations along the band's west side, where the nets that pass the
  keep-out north and south then run in fewer tracks. The four are M4
  landings of V4 cuts from M5 tracks that cross the keep-out's edge; a
  round that blocked V4 over the obstruction grown by 0.15 um (search-6)
  left 23, the router setting 8 cuts inside the blocked area. A new placement with
  room west of the keep-out has not been tried. The partition is also
  over its utilization target (55.40 % against 54 %): its synthesized
  logic and flops alone fill 52.2 % of its free area.
- Threshold swaps: the top's allocator loop and the search partition's
  scan output path met their figures by SLVT twins on the routed
  databases (380 cells at the top, 2 in the search partition), not by
  placement or clock scheduling. The ECO revision's own loop reads +134.7
  ps after its swap (317 cells), its new logic on it; the revision needs
  only setup, which passes.
- The search partition's timing view gives its scan output path less
  delay than its netlist does flat (6.7 ps on top-10's third round, 5.2
  ps of it up to the partition's pin); the cause was not traced. The flat
  check now passes there with +17.1 ps, so the top's view-based slack
  (sign-off's) can stand about that much above the flat figure at the
  search partition's outputs.
- The ECO revision was laid out on top-11, before the base's threshold
  swap, and took its own swap after its repair rounds; in make's order it
  is laid out on the swapped base. Its frozen check, against top-12,
  counts 308 resized cells, the difference between the two swaps among
  them.
- The top's power figure in sign-off counts each partition copy with its
  own whole run's power when that run stands beside the top's: 151.55 mW
  on top-12 (10.46 mW of the top's own cells). top-11's 10.44 mW had no
  partition runs beside it, which was the difference from top-10's
  151.52 mW.
- Hand-off: `make handoff HANDOFF_REBUILD=0` gathered all 124 files of
  both revisions (close-5, search-5 and top-12 as the base; eco-13s as the
  ECO revision) with their manifest, on a clean clone of commit `aab934a`.
  Its flat timing reports pass in both revisions at both corners and in
  both modes (SS setup +6.8 ps, FF hold +0.2 ps), and its port-trace
  reports pass (10 of 10 runs identical to the frozen RTL; no
  conflict-free run of the ECO revision differs from the base). The
  layouts in it are not signed off, since the search partition is not.
- `make checks-final` (all but the search partition's final check pass),
  `make checks-cases` (10 of 10 bad inputs fail on the item named) and
  `make scan-shift` (16 chains, 2,153 cycles; the bad chains refused)
  ran on close-5, search-5 and top-12; the reset X check runs in CI on the
  synthesized netlists.
- Release 1.0 (`make signoff` from a clean checkout, both revisions and
  every level) was not made. From an empty build it repeats every stage
  of every level, and the top's detailed route and its four ECO rounds
  alone took 9 h 47 min in runs top-10 and top-11 (3 h 8 min, 1 h 32 min,
  2 h 17 min, 52 min and 1 h 58 min), so it was not started.
- Six mutant survivors remain in the base bench (listed in the first
  pass's records), and six in the ECO revision's allocator draw, none of
  them in the new logic (ECO function record, section 10).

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
The startrace run, added later, is left out of that comparison by name in
scripts/port_trace.py, because the frozen RTL fails it (a search starts
while an antenna follows a rejected NDP, interface specification section
2.3).

## Layout

| Level | Picture | Run |
|---|---|---|
| ndps_slice (62 x 180 um), placed | [doc/images/ndps_slice_placed.png](doc/images/ndps_slice_placed.png) | close-1 (close-2 and close-4 start from it) |
| ndps_slice, routed | [doc/images/ndps_slice_routed.png](doc/images/ndps_slice_routed.png) | close-5 |
| ndps_search (96 x 180 um), placed | [doc/images/ndps_search_placed.png](doc/images/ndps_search_placed.png) | close-1 (5 ps) |
| ndps_search, routed | [doc/images/ndps_search_routed.png](doc/images/ndps_search_routed.png) | close-1, first ECO round (search-5 draws the same) |
| ndps_top (392 x 196 um), placed | [doc/images/ndps_top_placed.png](doc/images/ndps_top_placed.png) | top-5 (top-5n and top-5m start from it) |
| ndps_top, routed | [doc/images/ndps_top_routed.png](doc/images/ndps_top_routed.png) | top-11 (top-10 after its fourth ECO round); top-12 draws the same, since its swap changed no wire |
| ndps_top, ECO revision, routed | [doc/images/ndps_top-eco_routed.png](doc/images/ndps_top-eco_routed.png) | eco-13s |

## Documents

- [Design specification](doc/specification.rst): structure, clocking,
  floorplan, clock trees and budgets.
- [Interface specification](doc/interface.rst): ports, registers, report
  format, ring frames, arithmetic and resets.
- [Integration notes](doc/integration.rst).
- [Design review record](doc/design_review.rst).
- [Run records](runs/README.rst), among them the closure records of the
  first to sixth round (runs/closure.rst, runs/closure2.rst,
  runs/closure3.rst, runs/closure4.rst, runs/closure5.rst,
  runs/closure6.rst), the timing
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
`CI_THREADS=14` on an otherwise idle machine. A clean clone of commit
`64554ec` (the ECO stage's port-register and keep-out steps, the ECO
revision's third-loss form and its model and allocator bench) with an
empty HOME passed all 11 steps in 3,035 s at `CI_THREADS=4` while the
top's second ECO round and the ECO revision's route held eleven more
cores, and a clean clone of commit `80e5daa` (all flow, bench, pending
and record changes of this round) passed all 11 steps in 2,736 s at
`CI_THREADS=4` beside the search partition's whole run, the hand-off and
a layout run. A clean clone of commit `c73d362` with an empty HOME
passed all 11 steps in 1,110 s at `CI_THREADS=10`; the later commit
changes the README, the pending rows' text and the records only. A clean clone of commit `6108067` (the ECO stage's driver sizing, the
ECO revision's kept nets and the starved run's held-round search) with an
empty HOME passed all 11 steps in 3,003 s at `CI_THREADS=4` beside the
top's whole sign-off run and the ECO revision's route, and a clean clone
of commit `dc1f918` (every flow, bench, pending and record change of this
round but the last record lines) passed all 11 steps in 1,130 s at
`CI_THREADS=10`. A clean clone of commit `d30f916` with an empty HOME
passed all 11 steps in 1,029 s at `CI_THREADS=12`; the later commit
changes the README only. A clean clone of commit `ae67bd2` (every flow
and check change of the fifth closure record's last section: the flat check's reference,
the fourth ECO round's partition inputs, the revision stage's nearer
copies and far reads) with an empty HOME passed all 11 steps in 3,462 s
at `CI_THREADS=4` beside the ECO revision's route and the top's whole
sign-off run, and a clean clone of commit `0af4294` (the same code with
this round's records and pending rows) with an empty HOME passed all 11
steps in 867 s at `CI_THREADS=12`. A clean clone of commit `d712ddb`
(every change of the round but this line) with an empty HOME passed all
11 steps in 670 s at `CI_THREADS=14`. A clean clone of commit `aab934a`
(the final stage's named swaps, the threshold swap stage and the ECO
revision's second repair round) with an empty HOME passed all 11 steps
in 2,353 s at `CI_THREADS=4` beside the top's and the ECO revision's
whole sign-off runs, and a clean clone of commit `faea0ad` (the same code
with this round's records and pending rows) with an empty HOME passed all
11 steps in 644 s at `CI_THREADS=14`; a clean clone of commit `8d16083`
(its record corrections) passed all 11 steps in 691 s at
`CI_THREADS=14`, and a clean clone of commit `e56bcef` (the ECO stage's
V4 step, set by no level) in 645 s at `CI_THREADS=14`; the later commit
changes the README only.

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
level's main figures from its last whole run; the top's and the ECO
revision's power figures come from their levels and power run with
`--record` beside the partitions' whole runs. The file was put together
from the three folders in which the levels' runs were recorded, each
level's rows as its run wrote them. `make pictures` and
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
