# ============================================================================
# Makefile
# Build, check and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
LEVELS  := ndps_slice ndps_search ndps_top
THREADS ?= 4

export BUILD THREADS

.PHONY: all handoff synth place check signoff ci clean FORCE

all: handoff

include flow/synth.mk
include flow/place.mk
include flow/route.mk
include flow/sim.mk
include flow/checks.mk
include flow/eco.mk

# ---------------------------------------------------------------- ECO survivor case
# The case never sets engine 1's starved flag, as a survivor of the ECO's
# mutants check did.  The starved run of the top bench must then part from
# the model in the search whose round 1 a capture holds.
ECO_SURVIVOR_CASE := tests/cases/eco_engine1_never_starved.patch
ECO_SURVIVOR_RUN  := +test=starved +seed=12

.PHONY: eco-survivor-case
eco-function: eco-survivor-case

eco-survivor-case: eco-rtl
	@out=$(ECO)/survivor_case; rm -rf $$out; mkdir -p $$out; cp -r $(ECO_RTL) $$out/rtl; \
	patch -d $$out -p1 --quiet --no-backup-if-mismatch < $(ECO_SURVIVOR_CASE) || exit 1; \
	$(ECO_VERILATOR) --timescale 1ns/1ps -DNDPS_ECO --top-module ndps_tb -Mdir $$out/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" $$out/rtl/ndps_pkg.sv \
	  $$(ls $$out/rtl/*.sv | grep -v '/ndps_pkg.sv$$') $(ECO_MODELS) $(ECO_BENCH_FILES) \
	  > $$out/build.log 2>&1 || { tail -n 20 $$out/build.log; exit 1; }; \
	$$out/obj/bench $(ECO_SURVIVOR_RUN) +period_ns=$(ECO_PERIOD) > $$out/run.log 2>&1; \
	tail -n 5 $$out/run.log | grep -q '^BENCH PASS'; status=$$?; \
	$(call must_fail,$$out/run.log,ERROR \[starved: round 1 held by a capture\])

# ---------------------------------------------------------------- hand-off
# Layouts, views, constraints and timing reports of both revisions, with a
# manifest, in $(BUILD)/handoff.
include flow/handoff.mk

# ---------------------------------------------------------------- sign-off
# The sign-off command at every level of both revisions, partitions
# first, then the project's own checks.  Every step runs, and the target
# fails if any step failed.  The ECO revision's design names its patched
# RTL under $BUILD, which the command reads from the environment.  The
# scan shift covers the whole chip of both revisions (units chip and
# chip-eco), each from its own top netlist.
signoff: handoff
	status=0; \
	for level in $(LEVELS) ndps_top-eco; do \
	  BUILD=$(abspath $(BUILD)) signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	$(MAKE) checks-final checks-cases || status=1; \
	$(MAKE) scan-shift reset-xcheck port-trace || status=1; \
	exit $$status

ci:
	scripts/ci_checks

clean:
	rm -rf $(BUILD)/*
