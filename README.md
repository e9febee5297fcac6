# Gardena-NDPS

Gardena-NDPS is the ranging NDP multi-user separator of a Wi-Fi 7 access
point. It takes the FFT output of four receive chains during the four LTF
symbols of a trigger-based ranging NDP, separates up to eight stations by
their cover code and tone group, and reports the first-path arrival time and
peak power of every station on every antenna to the MAC. It is implemented
in ASAP7 at 960 MHz as three levels: four hardened antenna slices, one
hardened search partition, and the top with the job table, read allocator,
corner-turn crossbar, report port and configuration ring.

![Top level after placement](doc/images/ndps_top_placed.png)

The design is **not signed off**. Both partitions are routed, streamed to
GDS with their abstracts and timing views, and have had a whole sign-off
run each, which ends `SIGNOFF OPEN`: everything that fails is listed in
`signoff/pending`. The slice leaves routing, DRC, LVS (one M5 short at the
FFT pins), clocks and electrical open; the search partition leaves routing,
electrical and a 6 ps setup and hold miss open. The top routes after its
ring port moved over slices 2 and 3 (design review record, DR-17): its
global route left 640 overflows after 20 passes, its detailed route was
stopped after its second pass with 15,840 violations, and it is streamed
to GDS with the five partitions merged. Its whole sign-off run ends
`SIGNOFF FAIL` with 15 checks passed (design, bench, coverage, mutants,
equivalence, gate-level simulation, structure, power, IR drop, SDC and
timing exceptions among them); slack, electrical, clocks, routing, DRC,
LVS, the RTL comparison and the level check fail, and each is a row of
`signoff/pending` with its figure.

## Targets and results

The figures below come from the runs named in
[runs/README.rst](runs/README.rst), all on the RTL of commit `ccf4947`,
which is the frozen RTL (`RTL_FREEZE`), and the bench of commit `29c3e04`.
The partitions' clock tree and global route figures come from the flow of
commit `47f3ecc`, their detailed routes from the route script of commit
`091db8d` (the search partition's run with that script unchanged at
commit `ca9e80c`), their sign-off figures from whole runs on those
databases at commit `7dcd452`. The top's placement and clock tree come
from the pin plan of commit `425fc43`, its route, final stage and GDS from
the flow of commit `ee57f94` (whose setup comment `5c19e6d` corrects), and
its whole sign-off run and `make checks-final` from commit `5c19e6d`; the
crossing entry that matched nothing was removed after that run and the
crossings check alone then passed (`build/signoff/ndps_top-crossings`).
The scan shift on the final netlists ran at commit `1be20cf` and the
port-trace comparison at commit `6f0a435`. Timing is setup at SS and hold
at FF with 5 % OCV.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Search time, 8 users x 4 antennas, b = 1 | at most 32,768 cycles | 32,319 cycles | bench `test=workload` | met |
| Bins per sweep b | 1 or 2 | 1 | synth-1, place-2 | chosen |
| Bench coverage, lines / branches | 90 % / 90 % | top 99.6 / 99.1 %, slice and search 100 / 100 % | coverage at each level | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 18, slice 29 / 19, search 29 / 20 | mutants at each level | met |
| Slice setup / hold after the clock tree | no worse than -52 ps / 0 | +1.7 ps / +13.7 ps | cts-4 | met |
| Slice setup / hold, extracted, in sign-off | 0 / 0 | +3.5 ps / +4.6 ps | route-2, whole run | met |
| Slice router violations | 0 | 15 | route-2 | open |
| Search setup / hold after the clock tree | no worse than -52 ps / 0 | +3.1 ps / +13.3 ps | cts-4 | met |
| Search setup / hold, extracted, in sign-off | 0 / 0 | -6.2 ps (1 endpoint) / -6.5 ps (3 scan hops) | route-3, whole run | open |
| Search router violations | 0 | 33 (31 in sign-off, 23 of them at the keep-out's edges) | route-3 | open |
| Top setup / hold after the clock tree | no worse than -52 ps / 0 | -0.6 ps / +9.7 ps | top-2 | met |
| Top global route overflow | 0 | 640 after 20 passes, left to the detailed router | top-3 | open |
| Top router violations | 0 | 15,840 after two passes | top-3 | open |
| Top setup / hold, extracted, in sign-off | 0 / 0 | -626 ps (434 endpoints) / -70 ps (139 endpoints) | top-3, whole run | open |
| Flat timing across the hierarchy (own check) | 0 / 0 | setup -824.4 ps, hold -390.5 ps at partition inputs | `make checks-final` on top-3 | open |
| IR drop of the two levels added (own check) | 3 % | passes | `make checks-final` on top-3 | met |
| Scan shift through every chain, final netlists (own check) | pass | slice, search and whole chip (16 chains) pass | `make scan-shift` | met |
| Port traces of the frozen RTL against the current RTL | no difference | 10 of 10 runs identical | `make port-trace` | met |
| Slice utilization | 52 % | 49.2 % placed, 52.9 % after the tree | place-2, cts-4 | over after the tree |
| Search utilization | 54 % | 53.4 % placed, 56.7 % after the tree | place-2, cts-4 | over after the tree |
| Top channels | at most 12 um | passes | `make checks-final` on top-3 | met |
| Partition DRC, LVS, IR drop and power in sign-off | pass | slice: DRC 8 M5 errors and LVS one M5 short, both at the FFT pins; search: pass | route-2, route-3, whole runs | slice open |
| Allocator loop slack (placed) | at least 150 ps | 114.4 ps (150.0 ps in place-3) | top-2 | open |
| SLVT share | at most 28 % of cells | 0 % at synthesis | synth-1 | met |
| ECO size (masking form) | under 150 cells, 120 gates | 93 cells (16 flops, 77 gates) | `scripts/eco_size.sh` | sized |
| Slice cells (estimate 20,000) | | 20,190 synthesized | synth-1 | |
| Search cells (estimate 24,000) | | 62,120 synthesized | synth-1 | over |
| Top cells (estimate 10,000) | | 21,994 synthesized | synth-1 | over |

## What is open

- Sign-off: both partitions end `SIGNOFF OPEN` (slice 22 checks passed,
  search 24). The top's whole run fails slack, electrical, clocks,
  routing, DRC and LVS among others; every failing check is a row of
  `signoff/pending` with its figure.
- The top's router was stopped after two passes with 15,840 violations,
  because each pass took about 30 minutes; its global route left 640
  overflows, and the repair after the global route was left out, because
  in incremental mode it re-routed the whole die for every repeater. Flat
  timing across the hierarchy misses hold by up to 390 ps at the
  partitions' inputs and setup by 824 ps.
- At the top, sign-off's comparison of the final netlist with the RTL
  finds 1,243 of 2,959 registers whose next state differs, and 353 shorts
  in the GDS; the first is not yet diagnosed, since the synthesized
  netlist's equivalence check passes, and the shorts come from the
  router's unfinished passes.
- `make checks-cases` (the failing inputs of the final checks) was not
  run again on the final databases this session.
- The project's own final checks (`make checks-final`) fail utilization in
  both partitions, the keep-out (30 M1 to M4 shapes of the search
  partition's routing inside it), the top's clock slew (343 ps at a leaf
  buffer against 320 ps) and flat timing; IR drop, channels, SLVT share
  and each level's own timing reference pass.
- The slice's router left 15 violations: at the south edge the 37 FFT
  pins stand on M5 within 1.8 um, where the supply straps and rails meet
  them (one M5 short of VDD to fft_i[4], which is also the LVS miss, and
  the eight M5 DRC errors), plus V4 cut spacings and two M4 spacings where
  a bank pin sits at the bottom edge of the bank above. The pin plan of
  the FFT port and a gap between stacked banks are for the next floorplan
  revision of the slice.
- The search partition's router left 33 violations, most where wires meet
  the keep-out obstruction's west and east edges.
- Electrical: the scan enable and test mode trees were buffered on
  placement estimates in the tree stage and are held constant by case
  analysis in every later repair, so they are too weak after routing
  (slice 658 ps, search 692 ps at SE pins, against 320 ps); a few scan
  ports meet a flop with no buffer; in the search partition one tie-low
  cell drives 65 loads (4.3 ns), because the floorplan stage runs no tie
  fan-out repair.
- Slice clocks: port registers spread 71 ps from the mean at SS (limit
  52 ps), the read port's registers at the north-east corner arriving
  late, and 27 clock pins over 60 ps of slew at TT.
- No ECO stage landed. An ECO round on the routed slice (repairs, port
  buffers, wires of the changed nets taken off) drove the router's first
  pass to about 305,000 violations, and the router stopped on the
  unchanged routed slice with DRT-1231 (a scan-enable pin without access
  point); routing record, section 4.
- The allocator loop has 114.4 ps of slack after the top's placement,
  against 150 ps.
- Both partitions are over their utilization targets after the clock
  tree, by the hold buffers (52.9 % against 52 %, 56.7 % against 54 %).
- The search partition and the top are about 2.5 and 2.2 times their cell
  estimates, which is why the row was re-derived.
- Six mutant survivors remain. Three have no test that can reach them
  from the ports: the slice's time-out compare bit (it differs only when
  TIMEOUT is lowered below the wait already elapsed, inside the write's
  96-cycle window), one handoff delay in the first-path unit (a cycle per
  job, which the report order and the search bound do not show), and the
  slice's read-data gate reset (its data is qualified by the estimate-valid
  signal at the top). Three are equivalent under the 48-cycle minimum
  reset: a clock gate's reset term in the despread, the crossbar's
  line-valid reset and the despread's first valid reset.
- Synthesis merged the six top_reset distribution registers into one that
  drives every partition.

## RTL freeze

The RTL is frozen at commit `ccf4947` (first line of `RTL_FREEZE`), which
is the RTL that every layout figure above was made from. A later RTL change
needs a reason from a report, a review or a failing test, and
`make port-trace` compares the top's port traces of the frozen RTL with the
current RTL over the ten bench runs, which must not differ in any cycle.

## Layout

| Level | Picture |
|---|---|
| ndps_slice (62 x 180 um), placed | [doc/images/ndps_slice_placed.png](doc/images/ndps_slice_placed.png) |
| ndps_slice, routed | [doc/images/ndps_slice_routed.png](doc/images/ndps_slice_routed.png) |
| ndps_search (96 x 180 um), placed | [doc/images/ndps_search_placed.png](doc/images/ndps_search_placed.png) |
| ndps_search, routed | [doc/images/ndps_search_routed.png](doc/images/ndps_search_routed.png) |
| ndps_top (392 x 196 um), placed | [doc/images/ndps_top_placed.png](doc/images/ndps_top_placed.png) |
| ndps_top, routed | [doc/images/ndps_top_routed.png](doc/images/ndps_top_routed.png) |

## Documents

- [Design specification](doc/specification.rst): structure, clocking,
  floorplan, clock trees and budgets.
- [Interface specification](doc/interface.rst): ports, registers, report
  format, ring frames, arithmetic and resets.
- [Integration notes](doc/integration.rst).
- [Design review record](doc/design_review.rst).
- [Run records](runs/README.rst).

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
flow is the longest lane.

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
