# ============================================================================
# synth.mk
# Synthesis, netlist timing and cell counts of every level
# ============================================================================

SYNTH_FLOW  := flow/synth.tcl flow/lib/common.tcl flow/lib/synth_lib.tcl
RTL_SHARED  := rtl/ndps_pkg.sv rtl/ndps_sync.sv rtl/ndps_clock_gate.sv
RTL_SLICE   := $(wildcard rtl/ndps_slice.sv rtl/slice_*.sv)
RTL_SEARCH  := $(wildcard rtl/ndps_search.sv rtl/search_*.sv)
RTL_TOP     := $(wildcard rtl/ndps_top.sv rtl/top_*.sv)

RTL_ndps_slice  := $(RTL_SHARED) $(RTL_SLICE)
RTL_ndps_search := $(RTL_SHARED) $(RTL_SEARCH)
RTL_ndps_top    := $(RTL_SHARED) $(RTL_SLICE) $(RTL_SEARCH) $(RTL_TOP)

YOSYS := yosys -q
STA   := sta -no_init -no_splash -threads $(THREADS) -exit /dev/stdin

.PHONY: synth synth-counts $(addprefix synth-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS)) synth-counts

define synth_level
synth-$(1): $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/reports/synth_timing_func.txt \
            $(BUILD)/$(1)/reports/synth_timing_shift.txt

$(BUILD)/$(1)/synth.key: FORCE
	@scripts/stage_key $$@ $(RTL_$(1)) $(SYNTH_FLOW) flow/$(1)/setup.tcl

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	mkdir -p $(BUILD)/$(1)/reports
	DESIGN=$(1) BUILD=$(BUILD) $(YOSYS) -l $(BUILD)/$(1)/reports/synth.log -c flow/synth.tcl

$(BUILD)/$(1)/sta.key: $(BUILD)/$(1)/synth.v FORCE
	@scripts/stage_key $$@ $(BUILD)/$(1)/synth.v flow/lib/synth_lib.tcl \
	  constraints/$(1)/func.sdc constraints/$(1)/shift.sdc

$(BUILD)/$(1)/reports/synth_timing_%.txt: $(BUILD)/$(1)/sta.key
	echo "source flow/lib/common.tcl; source flow/lib/synth_lib.tcl; \
	  source flow/$(1)/setup.tcl; report_synth_timing $(1) $(BUILD)/$(1)/synth.v \
	  constraints/$(1)/$$*.sdc $$@" | $(STA) > $(BUILD)/$(1)/reports/synth_timing_$$*.log
	! grep -E '^Error' $(BUILD)/$(1)/reports/synth_timing_$$*.log
	grep -q '^worst slack min' $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# ------------------------------------------------------------------ search at b = 2
# The package is copied with two bins a sweep, and the copy is checked,
# since a silent miss would count the b = 1 design twice.
SEARCH_B2 := $(BUILD)/synth_work/ndps_search_b2

$(SEARCH_B2)/ndps_pkg.sv: rtl/ndps_pkg.sv
	mkdir -p $(SEARCH_B2)
	sed -E 's/(BINS_PER_SWEEP *= *)1;/\12;/' $< > $@
	grep -Eq 'BINS_PER_SWEEP *= *2;' $@

$(SEARCH_B2)/synth.key: $(SEARCH_B2)/ndps_pkg.sv FORCE
	@scripts/stage_key $@ $(SEARCH_B2)/ndps_pkg.sv $(RTL_ndps_search) $(SYNTH_FLOW) \
	  flow/ndps_search/setup.tcl

$(SEARCH_B2)/synth.v: $(SEARCH_B2)/synth.key
	mkdir -p $(SEARCH_B2)/reports
	DESIGN=ndps_search BUILD=$(BUILD) NDPS_PKG=$(SEARCH_B2)/ndps_pkg.sv \
	  SYNTH_OUT=$(SEARCH_B2) SYNTH_LABEL=ndps_search_b2 \
	  $(YOSYS) -l $(SEARCH_B2)/reports/synth.log -c flow/synth.tcl

# ------------------------------------------------------------------ cell counts
SYNTH_COUNTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/synth_counts.txt) \
                $(SEARCH_B2)/reports/synth_counts.txt

$(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/synth_counts.txt): \
$(BUILD)/%/reports/synth_counts.txt: $(BUILD)/%/synth.v
	test -s $@

$(SEARCH_B2)/reports/synth_counts.txt: $(SEARCH_B2)/synth.v
	test -s $@

synth-counts: $(BUILD)/reports/synth_counts.txt

$(BUILD)/reports/synth_counts.txt: $(SYNTH_COUNTS)
	mkdir -p $(dir $@)
	head -n 1 $< > $@
	for file in $^; do tail -n +2 $$file; done >> $@
	cat $@
