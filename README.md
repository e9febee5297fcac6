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

The design is **not signed off**. It has been taken through placement at
every level; clock trees, routing, GDS and the full sign-off run are not
done yet.

## Targets and results

The figures below come from the runs named in
[runs/README.rst](runs/README.rst), made on the RTL of commit `ccf4947`
(unchanged since), and the bench figures from the bench of commit
`bfd6075`. Placed timing is setup at SS with 5 % OCV,
estimated parasitics and ideal clocks.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Search time, 8 users x 4 antennas, b = 1 | at most 32,768 cycles | 32,319 cycles | bench `test=workload` | met |
| Bins per sweep b | 1 or 2 | 1 | synth-1, place-2 | chosen |
| Slice placed setup WNS | no worse than -52 ps | +107.5 ps | place-2 | met |
| Search placed setup WNS | no worse than -52 ps | +90.5 ps | place-2 | met |
| Top placed setup WNS | no worse than -52 ps | +35.9 ps | place-3 | met |
| Allocator loop slack | at least 150 ps | 150.0 ps | place-3 | met, no margin |
| Slice utilization | 52 % | 49.2 % | place-2 | met |
| Search utilization | 54 % | 53.4 % | place-2 | met |
| SLVT share | at most 28 % of cells | 0 % | synth-1 | met |
| ECO size (masking form) | under 150 cells, 120 gates | 93 cells (16 flops, 77 gates) | `scripts/eco_size.sh` | sized |
| Slice cells (estimate 20,000) | | 20,190 synthesized | place-2 | |
| Search cells (estimate 24,000) | | 62,120 synthesized | place-2 | over |
| Top cells (estimate 10,000) | | 21,994 synthesized | place-3 | over |
| Core clock, IR drop, hold at FF, DRC, LVS | sign-off | not run | | open |

The row was re-derived from the first placement: slices are 62 um and the
search partition 96 um wide, and the keep-out now lies inside the search
partition (Gardena-NDPS design specification, section 6).

## What is open

- The allocator loop meets its 150 ps margin at placement with nothing to
  spare (placement record, section 9); clock tree and routing will move it.
- The search partition and the top are about 2.5 and 2.2 times their cell
  estimates, which is why the row was re-derived.
- The mutant draws pass their bars at every level, but the survivors still
  need better tests: at the top the first-path state logic, the slice's
  time-out compare, the crossbar's line-valid reset and a clock-gate reset
  term; in the slice a coarse adder carry, the despread valid reset and the
  coarse-delay done flag; in the search partition the peak-pair select,
  one phase bit and the first-path handoff.
- The bench runs take about 80 s together, over the 40 s aimed at.
- Scan chains are swapped and stitched at placement but not simulated; no
  clock tree, routing, GDS, views for hand-off or full sign-off run exists
  yet.
- The items in `signoff/pending` are the failing checks of the sign-off
  command, each with its reason.

## Layout

| Level | Picture |
|---|---|
| ndps_slice (62 x 180 um) | [doc/images/ndps_slice_placed.png](doc/images/ndps_slice_placed.png) |
| ndps_search (96 x 180 um) | [doc/images/ndps_search_placed.png](doc/images/ndps_search_placed.png) |
| ndps_top (392 x 196 um) | [doc/images/ndps_top_placed.png](doc/images/ndps_top_placed.png) |

## Documents

- [Design specification](doc/specification.rst): structure, clocking,
  floorplan and budgets.
- [Interface specification](doc/interface.rst): ports, registers, report
  format, ring frames, arithmetic and resets.
- [Integration notes](doc/integration.rst).
- [Design review record](doc/design_review.rst).
- [Run records](runs/README.rst).

## Tools and tests

The project needs the `signoff` command installed on the machine, which is
its sign-off, together with Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at each level,
synthesis of every level, the slice flow through global placement, the
floorplan check and its failing case, and `signoff run --early` on each
level. `make` builds the placed databases of every level under `build/`.
