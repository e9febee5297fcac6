# Gardena-NDPS

Gardena-NDPS is the ranging NDP multi-user separator of a Wi-Fi 7 access
point. It takes the FFT output of four receive chains during the four LTF
symbols of a trigger-based ranging NDP, separates up to eight stations by
their cover code and tone group, and reports the first-path arrival time and
peak power of every station on every antenna to the MAC. It is implemented
in ASAP7 at 960 MHz as three levels: four hardened antenna slices, one
hardened search partition, and the top with the job table, read allocator,
corner-turn crossbar, report port and configuration ring.

![Top level after placement, run top-4](doc/images/ndps_top_placed.png)

The design is **not signed off**. In this round the slice was laid out
again with the fixes of the closure record (runs/closure.rst), ECO stage
included, and its whole sign-off run (close-1) ends `SIGNOFF OPEN` with 25
checks passed, routing, DRC, LVS, IR drop, power, equivalence, the RTL
comparison and gate-level simulation among them. It leaves setup (-2.9 ps
at 4 endpoints), 11 slew limits (by at most 1.5 ps) and the clocks of its
port registers (68 ps of skew against 52 ps, 144 ps of clock slew against
60 ps) open. The search partition was routed again to no router violations
(close-1, 5 ps hold margin) but its ECO stage had not finished when the
round ended, so its last whole run is still the first pass's (route-3); it
is 55.3 % full after its clock tree against 54 %. The top was taken to a
global route without overflow (top-4) but misses timing there by 574 ps of
setup and 349 ps of hold, and was not routed in detail; its last whole
sign-off run is still the first pass's (top-3), `SIGNOFF FAIL`. Every miss
is a row of `signoff/pending` with its figure.

## Targets and results

The figures of run close-1 (slice and search partition) come from the flow
of commits `ed2fd68` and `fb1bd60`, on the RTL and bench of commit
`52f114a`; the slice's whole sign-off run, ECO stage included, was made
at commit `a0686bb` with `--record` (runs/signoff.csv). Run top-4 used the flow of commit
`fb1bd60` with the RTL of DR-18 (commit `06ca865`), the register-keeping
synthesis (`2cfba1e`) and the partitions' views written from their close-1
global routes. Figures from the first pass name its runs (route-2, route-3,
top-3) and are on the frozen RTL of commit `ccf4947`. Timing is setup at SS
and hold at FF with 5 % OCV.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Search time, 8 users x 4 antennas, b = 1 | at most 32,768 cycles | 32,319 cycles | bench `test=workload` | met |
| Bins per sweep b | 1 or 2 | 1 | synth-1, place-2 | chosen |
| Bench coverage, lines / branches | 90 % / 90 % | top 99.6 / 99.1 %, slice and search 100 / 100 % | coverage at each level (first pass) | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 18, slice 29 / 19, search 29 / 20 | mutants at each level (first pass) | met |
| Slice setup / hold, extracted, in sign-off | 0 / 0 | -2.9 ps (4 endpoints) / pass | close-1, whole run | open |
| Slice router violations, DRC, LVS | 0 / pass / pass | 0 / pass / pass | close-1, whole run | met |
| Slice port-register skew / clock slew at TT | 52 ps / 60 ps | 68 ps / 144 ps (24 pins) | close-1, whole run | open |
| Slice slew limits | 320 ps | 11 pins over at SS, worst 321.5 ps | close-1, whole run | open |
| Slice utilization | 52 % | 51.6 % after the global route | close-1 | met before fill |
| Slice hold buffers after the tree | | 517 (1,048 in the first pass) | close-1 | |
| Search router violations | 0 | 0 after the detailed route | close-1, 5 ps | met in the flow |
| Search utilization | 54 % | 55.3 % after the tree | close-1, 5 ps | open |
| Search hold buffers after the tree | | 717 (2,558 in the first pass) | close-1, 5 ps | |
| Search setup / hold, extracted, in sign-off | 0 / 0 | -6.2 ps / -6.5 ps | route-3, whole run (first pass) | open |
| Top hold buffers after the tree | | 1,486 (3,971 in the first pass) | top-4 | |
| Top global route overflow | 0 | 0 after 24 passes (14 min) | top-4 | met |
| Top setup / hold on the global route's estimates | 0 / 0 | -574.4 ps / -349.3 ps | top-4 | open |
| Top router violations | 0 | not routed in this round; 15,840 after two passes in top-3 | top-3 | open |
| Top setup / hold, extracted, in sign-off | 0 / 0 | -626 ps / -70 ps | top-3, whole run | open |
| Flow's final timing against sign-off, same database | agree | equal to 0.1 ps once the final stage reads its SPEF | correlation record | met |
| Top RTL comparison | pass | 3,493 of 3,493 registers on the synthesized netlist; 1,243 differ in top-3's final netlist | correlation record, section 7 | open until the top is laid out again |
| Allocator loop slack | at least 150 ps | +3.3 ps after the tree | top-4 | open |
| Ring domain hold cells at the top | | 265 after the tree (1,443 in top-3) | top-4 | |
| Flat timing across the hierarchy (own check) | 0 / 0 | setup -824.4 ps, hold -390.5 ps (-263.1 / -79.4 ps with the built-tree budgets) | `make checks-final` on top-3; correlation record | open |
| Scan shift through every chain, final netlists (own check) | pass | slice, search and whole chip pass (first pass); chain 15 in rising and falling pairs passes on the placed top | `make scan-shift`; ring hold record | met where run |
| Port traces of the frozen RTL against the current RTL | no difference | 10 of 10 runs identical after DR-18 | `make port-trace` | met |
| ECO revision: cells added (function) | at most 150, under 120 gates | 84 (16 flops, 68 gates) | `make eco-size` | met |
| ECO revision: worst-case report time | stated | 66,345 cycles (base 66,225) | `make eco-schedule` | given |
| ECO revision function checks | pass | lock, design, bench, coverage, mutants pass | ECO function record | met |
| SLVT share | at most 28 % of cells | 0 % at synthesis | synth-1 | met |
| Slice cells (estimate 20,000) | | 20,190 synthesized | synth-1 | |
| Search cells (estimate 24,000) | | 62,120 synthesized | synth-1 | over |
| Top cells (estimate 10,000) | | 22,176 synthesized | register-keeping synthesis | over |

## What is open

- Sign-off: no level passes. The slice's whole run (close-1) ends
  `SIGNOFF OPEN`, with slack, electrical and clocks open; the search
  partition's and the top's last whole runs are the first pass's
  (route-3, top-3). Every miss is a row of `signoff/pending`.
- The ECO stage (flow/eco.tcl, in the make chain between the detailed
  route and the final stage) repairs the scan-enable trees, ports, setup
  and hold on the extracted wires. Its incremental route stopped with
  DRT-1231 on the slice (even on an unchanged database) and on the search
  partition, and then routes again in full from the guides, which takes as
  long as the detailed route. The search partition's ECO run was still
  routing when the round ended.
- The top misses timing on the global route's estimates (setup -574 ps,
  hold -349 ps): its clock tree is much slower on routed wires than on
  placement estimates, and the top has no repair after the global route.
  No detailed route, final stage or sign-off run of the top was made in
  this round.
- The allocator loop has 3.3 ps of slack after the top's tree, against the
  150 ps the ECO needs. A max-delay bound in repair and in placement and an
  exclusive region over the north strip (failed in legalization) did not
  restore it (closure record, section 7).
- The search partition is over its utilization target (55.3 % after the
  tree against 54 %): its synthesized logic and flops alone fill 52.2 % of
  its free area.
- Slice clocks: port registers up to 67 ps from the mean at SS (52 ps
  allowed) and 23 clock pins over 60 ps of slew at TT.
- The ECO revision's physical stage on the routed top, the hand-off
  views of both revisions and the release run were not started.
- `make checks-final` and `make checks-cases` were not run on the new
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
| ndps_slice (62 x 180 um), placed | [doc/images/ndps_slice_placed.png](doc/images/ndps_slice_placed.png) | close-1 |
| ndps_slice, routed | [doc/images/ndps_slice_routed.png](doc/images/ndps_slice_routed.png) | close-1 |
| ndps_search (96 x 180 um), placed | [doc/images/ndps_search_placed.png](doc/images/ndps_search_placed.png) | close-1 (5 ps) |
| ndps_search, routed | [doc/images/ndps_search_routed.png](doc/images/ndps_search_routed.png) | route-3 (first pass) |
| ndps_top (392 x 196 um), placed | [doc/images/ndps_top_placed.png](doc/images/ndps_top_placed.png) | top-4 |
| ndps_top, routed | [doc/images/ndps_top_routed.png](doc/images/ndps_top_routed.png) | top-3 (first pass) |

## Documents

- [Design specification](doc/specification.rst): structure, clocking,
  floorplan, clock trees and budgets.
- [Interface specification](doc/interface.rst): ports, registers, report
  format, ring frames, arithmetic and resets.
- [Integration notes](doc/integration.rst).
- [Design review record](doc/design_review.rst).
- [Run records](runs/README.rst), among them the closure record
  (runs/closure.rst), the timing correlation record (runs/correlation.rst),
  the ring hold record (runs/ring_hold.rst) and the ECO function record
  (runs/eco_function.rst).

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
1,560 s at `CI_THREADS=8` while the partitions were being routed.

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

`make` builds every level to GDS and gathers the hand-off views (GDS, LEF,
Liberty, netlist, SPEF and SDC) in `build/handoff`. `make signoff` runs the
sign-off command at every level and the project's own checks: flat timing
across the hierarchy, utilization, top channels, keep-out, SLVT share,
clock slew and IR drop of the two levels added (`make checks-final`, with
`make checks-cases` for their failing inputs), the scan shift through every
chain (`make scan-shift`), the reset check and the port-trace comparison.
