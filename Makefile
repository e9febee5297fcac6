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

# ---------------------------------------------------------------- hand-off
# Layouts, views, constraints and timing reports of both revisions, with a
# manifest, in $(BUILD)/handoff.
include flow/handoff.mk

# ---------------------------------------------------------------- sign-off
# The sign-off command at every level, partitions first, then the
# project's own checks.  Every step runs, and the target fails if any
# step failed.
signoff: handoff
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	$(MAKE) checks-final checks-cases || status=1; \
	$(MAKE) scan-shift reset-xcheck port-trace || status=1; \
	exit $$status

ci:
	scripts/ci_checks

clean:
	rm -rf $(BUILD)/*
