# ============================================================================
# handoff.mk
# Hand-off folder of both revisions and its manifest
# ============================================================================

HANDOFF           := $(BUILD)/handoff
HANDOFF_WORK      := $(BUILD)/handoff_work
HANDOFF_REVISIONS := base eco
HANDOFF_LEVELS    := ndps_slice ndps_search ndps_top
HANDOFF_REBUILD   ?= 1
HANDOFF_OPENROAD  := openroad -no_init -exit

# ---------------------------------------------------------------- contents
# The ECO revision's top is laid out in ndps_top-eco.  Its partitions are
# the base revision's, so its partition folders link to the base ones.
handoff_layout = $(strip $(if $(filter eco/ndps_top,$(1)/$(2)),$(BUILD)/ndps_top-eco,$(BUILD)/$(2)))

HANDOFF_LAYOUT_FILES := 6_final.gds 6_final.v 6_final.spef
HANDOFF_VIEW_FILES    = $(1).lef $(foreach corner,slow fast typical,$(1)_$(corner).lib \
                          $(if $(filter ndps_top,$(1)),,$(1)_$(corner)_insertion.txt))
HANDOFF_SDC_FILES    := func.sdc shift.sdc
HANDOFF_TIMING_FILES := $(foreach mode,func shift,timing_$(mode)_slow_setup.rpt timing_$(mode)_fast_hold.rpt \
                          timing_$(mode)_typical_setup.rpt timing_$(mode)_typical_hold.rpt)
HANDOFF_FLAT_FILES   := $(foreach run,slow_func slow_shift fast_func fast_shift,timing_flat_$(run).rpt timing_flat_$(run)_worst.txt)

handoff_level_files = $(HANDOFF_LAYOUT_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF_TIMING_FILES) \
  $(call HANDOFF_VIEW_FILES,$(1)) $(if $(filter ndps_top,$(1)),$(HANDOFF_FLAT_FILES) port_trace.rpt)

HANDOFF_FILES := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
                   $(addprefix $(revision)/$(level)/,$(call handoff_level_files,$(level)))))

# Targets that the gather step makes.  The ECO revision's partitions come
# with the links.
HANDOFF_TARGETS := $(addprefix $(HANDOFF)/,$(filter base/% eco/ndps_top/%,$(HANDOFF_FILES))) \
                   $(foreach level,$(PARTITIONS),$(HANDOFF)/eco/$(level))

.PHONY: handoff handoff-files

# ---------------------------------------------------------------- copies
# The source is checked and never remade here, so that a missing file
# fails the gather step and does not start a build of its level.
# $(1) target, $(2) source
define handoff_copy
$(1): FORCE
	@mkdir -p $$(@D)
	@test -s $(strip $(2)) || { echo "handoff: $(strip $(2)) is missing"; exit 1; }
	cp $(strip $(2)) $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach file,$(HANDOFF_LAYOUT_FILES),$(eval $(call handoff_copy,$(HANDOFF)/$(revision)/$(level)/$(file),\
    $(call handoff_layout,$(revision),$(level))/$(file))))))

# The top's views are each revision's own, the partitions' the base's.
$(foreach level,$(PARTITIONS),$(foreach file,$(call HANDOFF_VIEW_FILES,$(level)),\
  $(eval $(call handoff_copy,$(HANDOFF)/base/$(level)/$(file),$(BUILD)/$(level)/$(file)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach file,$(call HANDOFF_VIEW_FILES,ndps_top),\
  $(eval $(call handoff_copy,$(HANDOFF)/$(revision)/ndps_top/$(file),$(call handoff_layout,$(revision),ndps_top)/$(file)))))

$(foreach level,$(PARTITIONS),$(HANDOFF)/eco/$(level)): FORCE
	@mkdir -p $(@D)
	rm -rf $@
	ln -s ../base/$(@F) $@

# ---------------------------------------------------------------- constraints
# The hand-off SDC is the committed one with each at_mean_arrival written
# out as the clock and reference register that it names on the level's
# layout, so that a timer without the sign-off command's sdc.tcl reads
# it.  The sign-off command reads the committed SDC from constraints/, so
# the written one takes its place here under the same name.  The written
# SDC is read back in plain sta, the committed one as sign-off reads it,
# and the port delays and port slacks of the two must be equal, or
# nothing is handed over.
HANDOFF_STA := sta -no_init -no_splash -threads 1 -exit

# $(1) revision, $(2) level, $(3) mode
define handoff_sdc
$(HANDOFF)/$(1)/$(2)/$(3).sdc: SDC_WORK = $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)
$(HANDOFF)/$(1)/$(2)/$(3).sdc: SDC_LAYOUT = $(call handoff_layout,$(1),$(2))
$(HANDOFF)/$(1)/$(2)/$(3).sdc: FORCE
	@mkdir -p $$(@D) $$(SDC_WORK)
	rm -f $$@ $$(SDC_WORK)/*
	SDC_LEVEL=$(2) SDC_MODE=$(3) SDC_LAYOUT=$$(SDC_LAYOUT) SDC_VIEWS=$(BUILD) SDC_OUT=$$(SDC_WORK)/$(3).sdc \
	  $(HANDOFF_OPENROAD) -log $$(SDC_WORK)/figures.log scripts/sdc_figures.tcl > /dev/null \
	  || { grep -h '^FAIL' $$(SDC_WORK)/figures.log; \
	       echo "handoff: SDC of $(1) $(2), $(3) mode, could not be written"; exit 1; }
	PORTS_LEVEL=$(2) PORTS_LAYOUT=$$(SDC_LAYOUT) PORTS_VIEWS=$(BUILD) PORTS_SDC=constraints/$(2)/$(3).sdc \
	  PORTS_OUT=$$(SDC_WORK)/ports_committed.txt $(HANDOFF_OPENROAD) scripts/sdc_ports.tcl \
	  > $$(SDC_WORK)/ports_committed.log 2>&1 || { tail -n 5 $$(SDC_WORK)/ports_committed.log; exit 1; }
	PORTS_LEVEL=$(2) PORTS_LAYOUT=$$(SDC_LAYOUT) PORTS_VIEWS=$(BUILD) PORTS_SDC=$$(SDC_WORK)/$(3).sdc PORTS_PLAIN=1 \
	  PORTS_OUT=$$(SDC_WORK)/ports_written.txt $(HANDOFF_STA) scripts/sdc_ports.tcl \
	  > $$(SDC_WORK)/ports_written.log 2>&1 || { tail -n 5 $$(SDC_WORK)/ports_written.log; exit 1; }
	diff $$(SDC_WORK)/ports_committed.txt $$(SDC_WORK)/ports_written.txt > $$(SDC_WORK)/ports.diff \
	  || { head -n 20 $$(SDC_WORK)/ports.diff; \
	       echo "handoff: the written SDC of $(1) $(2), $(3) mode, times the ports otherwise"; exit 1; }
	cp $$(SDC_WORK)/$(3).sdc $$@
endef

$(foreach mode,func shift,\
  $(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc,base,$(level),$(mode)))) \
  $(eval $(call handoff_sdc,eco,ndps_top,$(mode))))

# ---------------------------------------------------------------- level timing
# One session a mode and corner, each with its own SPEF annotation.
# $(1) revision, $(2) level, $(3) mode, $(4) corner, $(5) checks
define handoff_timing
$(foreach check,$(5),$(HANDOFF)/$(1)/$(2)/timing_$(3)_$(4)_$(check).rpt) &: FORCE
	@mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/logs
	rm -f $(foreach check,$(5),$(HANDOFF)/$(1)/$(2)/timing_$(3)_$(4)_$(check).rpt)
	HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) HANDOFF_REVISION=$(1) \
	  HANDOFF_LAYOUT=$(call handoff_layout,$(1),$(2)) HANDOFF_VIEWS=$(BUILD) HANDOFF_OUT=$(HANDOFF)/$(1)/$(2) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/logs/timing_$(1)_$(2)_$(3)_$(4).log \
	  scripts/handoff_timing.tcl > /dev/null \
	  || { grep -h 'ERROR' $(HANDOFF_WORK)/logs/timing_$(1)_$(2)_$(3)_$(4).log; \
	       echo "handoff: timing of $(1) $(2), $(3) mode, $(4) corner failed"; exit 1; }
endef

HANDOFF_TIMING_LEVELS = $(if $(filter eco,$(1)),ndps_top,$(HANDOFF_LEVELS))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(call HANDOFF_TIMING_LEVELS,$(revision)),\
  $(foreach mode,func shift,\
    $(eval $(call handoff_timing,$(revision),$(level),$(mode),slow,setup)) \
    $(eval $(call handoff_timing,$(revision),$(level),$(mode),fast,hold)) \
    $(eval $(call handoff_timing,$(revision),$(level),$(mode),typical,setup hold)))))

# ---------------------------------------------------------------- flat timing
# The checks' own flat timing jobs, run on a build folder of links, so that
# the ECO revision's top is timed through the base partitions' netlists.
# A report that stops on a missing input still carries a verdict, so the
# input failures are looked for as well.
HANDOFF_FLAT_RUNS := slow_func slow_shift fast_func fast_shift

# $(1) revision
define handoff_flat
$(addprefix $(HANDOFF)/$(1)/ndps_top/,$(HANDOFF_FLAT_FILES)) &: FORCE
	@mkdir -p $(HANDOFF)/$(1)/ndps_top $(HANDOFF_WORK)/$(1)/build
	rm -rf $(HANDOFF_WORK)/$(1)/flat $(HANDOFF_WORK)/$(1)/build/*
	$(foreach level,$(HANDOFF_LEVELS),ln -s $(abspath $(call handoff_layout,$(1),$(level))) \
	  $(HANDOFF_WORK)/$(1)/build/$(level) &&) true
	-$(MAKE) --no-print-directory -k BUILD=$(HANDOFF_WORK)/$(1)/build CHECKS_OUT=$(HANDOFF_WORK)/$(1)/flat \
	  $(foreach run,$(HANDOFF_FLAT_RUNS),$(HANDOFF_WORK)/$(1)/flat/timing_flat_$(run).rpt)
	@status=0; for run in $(HANDOFF_FLAT_RUNS); do \
	  report=$(HANDOFF_WORK)/$(1)/flat/timing_flat_$$$$run.rpt; \
	  if ! grep -q '^verdict' $$$$report 2>/dev/null; then \
	    echo "handoff: flat timing $$$$run of the $(1) revision made no report"; status=1; \
	  elif grep '^FAIL  input' $$$$report; then \
	    echo "handoff: flat timing $$$$run of the $(1) revision is missing inputs"; status=1; \
	  else \
	    cp $$$$report $(HANDOFF_WORK)/$(1)/flat/timing_flat_$$$${run}_worst.txt $(HANDOFF)/$(1)/ndps_top/ || status=1; \
	  fi; \
	done; exit $$$$status
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_flat,$(revision))))

# ---------------------------------------------------------------- port traces
# The report is the comparison's own output.  Its verdict goes into the
# manifest, and only a run that ends without one fails here.
$(HANDOFF)/base/ndps_top/port_trace.rpt: FORCE
	@mkdir -p $(@D)
	-$(MAKE) --no-print-directory port-trace SIM_JOBS=$(THREADS) > $@ 2>&1
	@grep '^PORT TRACE \(PASS\|FAIL\) ' $@ || { tail -n 5 $@; echo "handoff: port trace gave no verdict"; exit 1; }

$(HANDOFF)/eco/ndps_top/port_trace.rpt: FORCE
	@mkdir -p $(@D)
	-$(MAKE) --no-print-directory eco-port-trace ECO_JOBS=$(THREADS) > $@ 2>&1
	@grep '^ECO TRACE \(PASS\|FAIL\)' $@ || { tail -n 5 $@; echo "handoff: ECO port trace gave no verdict"; exit 1; }

# ---------------------------------------------------------------- gather
# With HANDOFF_REBUILD=0 the layouts are gathered as they stand and
# nothing is built.  The manifest lists every expected file, a missing
# one too, and fails on it.
handoff-files: $(HANDOFF_TARGETS)

handoff: $(if $(filter 1,$(HANDOFF_REBUILD)),gds views eco-layout eco-views)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	status=0; \
	$(MAKE) --no-print-directory -k -j$(THREADS) handoff-files || status=1; \
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --out $(HANDOFF)/manifest.csv \
	  $(HANDOFF_FILES) || status=1; \
	exit $$status
