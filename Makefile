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
# GDS, abstract, timing views, netlist, parasitics and constraints of each
# level, gathered in one folder.  The top has no abstract or timing view
# of its own.
HANDOFF := $(BUILD)/handoff

handoff: gds views
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(BUILD)/$$level/6_final.gds $(BUILD)/$$level/6_final.v $(BUILD)/$$level/6_final.spef \
	    constraints/$$level/func.sdc constraints/$$level/shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	for level in $(PARTITIONS); do \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	done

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
