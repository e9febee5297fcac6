# ============================================================================
# Makefile
# Build, check and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
LEVELS  := ndps_slice ndps_search ndps_top
THREADS ?= 4

export BUILD THREADS

.PHONY: all synth place check signoff ci clean FORCE

all: gds views

include flow/synth.mk
include flow/place.mk
include flow/route.mk
include flow/sim.mk
include flow/checks.mk

ci:
	scripts/ci_checks

clean:
	rm -rf $(BUILD)/*
