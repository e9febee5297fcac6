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

all: place

include flow/synth.mk
include flow/place.mk

ci:
	scripts/ci_checks

clean:
	rm -rf $(BUILD)/*
