# ============================================================================
# eco.mk
# Starvation-priority ECO: patched RTL copy and its benches
# ============================================================================

ECO        := $(BUILD)/eco
ECO_PATCH  := eco/alloc_starvation.patch
ECO_RTL    := $(ECO)/rtl
ECO_DESIGN := eco/ndps_top-eco.json
ECO_JOBS   ?= $(THREADS)

.PHONY: eco-rtl eco-size eco-alloc eco-alloc-case eco-schedule eco-bench eco-port-trace eco-function

# ---------------------------------------------------------------- patched RTL
# The frozen RTL is copied and patched, never edited in place, so that the
# base revision still rebuilds from rtl/.
$(ECO_RTL)/.applied: $(ECO_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO)
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-rtl: $(ECO_RTL)/.applied

# ---------------------------------------------------------------- size
eco-size:
	scripts/eco_size.sh $(ECO_PATCH)

# ---------------------------------------------------------------- allocator bench
# top_alloc alone, grant for grant against the model's allocator, on the
# base RTL without NDPS_ECO and on the patched RTL with it.
ECO_SEEDS        := 1 2 3
ECO_ALLOC_FILES  := model/ndps_model.sv tb/ndps_tb_pkg.sv
ECO_VERILATOR     = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(ECO_JOBS)

# $(1) revision, $(2) RTL folder, $(3) defines
define eco_alloc_rev
eco-alloc-$(1): $(if $(filter eco,$(1)),eco-rtl)
	mkdir -p $(ECO)/alloc/$(1)
	$(ECO_VERILATOR) $(3) --top-module ndps_alloc_tb -Mdir $(ECO)/alloc/$(1)/obj \
	  $(2)/ndps_pkg.sv $(ECO_ALLOC_FILES) $(2)/top_alloc.sv tb/ndps_alloc_tb.sv \
	  > $(ECO)/alloc/$(1)/build.log 2>&1 || { tail -n 20 $(ECO)/alloc/$(1)/build.log; exit 1; }
	status=0; for seed in $(ECO_SEEDS); do \
	  $(ECO)/alloc/$(1)/obj/Vndps_alloc_tb +seed=$$$$seed > $(ECO)/alloc/$(1)/seed$$$$seed.log 2>&1; \
	  grep -E '^(ndps_alloc_tb|EVENTS|ERROR|BENCH)' $(ECO)/alloc/$(1)/seed$$$$seed.log; \
	  tail -n 5 $(ECO)/alloc/$(1)/seed$$$$seed.log | grep -q '^BENCH PASS' || status=1; \
	done; exit $$$$status
endef

$(eval $(call eco_alloc_rev,base,rtl,))
$(eval $(call eco_alloc_rev,eco,$(ECO_RTL),-DNDPS_ECO))

eco-alloc: eco-alloc-base eco-alloc-eco

# The case lets a held engine count a loss, as the first ECO patch did.
# The allocator bench must then part from the model.
ECO_ALLOC_CASE := tests/cases/eco_held_engine_loses.patch

eco-alloc-case: eco-rtl
	@out=$(ECO)/alloc/case; rm -rf $$out; mkdir -p $$out; cp -r $(ECO_RTL) $$out/rtl; \
	patch -d $$out -p1 --quiet --no-backup-if-mismatch < $(ECO_ALLOC_CASE) || exit 1; \
	$(ECO_VERILATOR) -DNDPS_ECO --top-module ndps_alloc_tb -Mdir $$out/obj $$out/rtl/ndps_pkg.sv \
	  $(ECO_ALLOC_FILES) $$out/rtl/top_alloc.sv tb/ndps_alloc_tb.sv > $$out/build.log 2>&1 \
	  || { tail -n 20 $$out/build.log; exit 1; }; \
	$$out/obj/Vndps_alloc_tb +seed=1 > $$out/run.log 2>&1; \
	tail -n 5 $$out/run.log | grep -q '^BENCH PASS'; status=$$?; \
	$(call must_fail,$$out/run.log,ERROR)

# ---------------------------------------------------------------- search times
# The model's job_order 1 search in both revisions over every range of 40
# to 1,024 tones at each starting phase, and the report times that follow.
# It takes about seven minutes on one thread.
eco-schedule:
	mkdir -p $(ECO)/schedule
	$(ECO_VERILATOR) -O3 --top-module ndps_schedule_tb -Mdir $(ECO)/schedule/obj \
	  model/ndps_model.sv tb/ndps_schedule_tb.sv > $(ECO)/schedule/build.log 2>&1 \
	  || { tail -n 20 $(ECO)/schedule/build.log; exit 1; }
	set -o pipefail; $(ECO)/schedule/obj/Vndps_schedule_tb | grep '^SCAN' | tee $(ECO)/schedule/scan.log

# ---------------------------------------------------------------- top bench
# The top-level bench on the patched RTL with the model's ECO behaviour,
# every run of the ECO design file.  The runs' verdicts are the last
# lines of their logs.
ECO_BENCH       := $(ECO)/bench
ECO_BENCH_FILES := model/ndps_model.sv tb/ndps_tb_pkg.sv tb/ndps_tb_fft.sv tb/ndps_tb_ring.sv \
                   tb/ndps_tb_score.sv tb/ndps_tb.sv
ECO_MODELS      := models/fakeram_256x128.v models/fakeram_256x64.v scripts/sim_cells.v
ECO_RUNS         = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')
ECO_PERIOD       = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["clocks"][0]["period_ns"])')

$(ECO_BENCH)/obj/bench: $(ECO_RTL)/.applied $(ECO_BENCH_FILES) $(ECO_DESIGN)
	mkdir -p $(ECO_BENCH)
	$(ECO_VERILATOR) --timescale 1ns/1ps -DNDPS_ECO --top-module ndps_tb -Mdir $(ECO_BENCH)/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  $(ECO_RTL)/ndps_pkg.sv $(filter-out $(ECO_RTL)/ndps_pkg.sv,$(wildcard $(ECO_RTL)/*.sv)) \
	  $(ECO_MODELS) $(ECO_BENCH_FILES) > $(ECO_BENCH)/build.log 2>&1 \
	  || { tail -n 20 $(ECO_BENCH)/build.log; exit 1; }

eco-bench: $(ECO_BENCH)/obj/bench
	@status=0; for run in $(ECO_RUNS); do \
	  log=$(ECO_BENCH)/$$run.log; \
	  $(ECO_BENCH)/obj/bench $$(echo $$run | tr , ' ') +period_ns=$(ECO_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  printf '%-32s %s\n' "$$run" "$${verdict:-no verdict}"; \
	  grep -h '^FIGURE' $$log; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# ---------------------------------------------------------------- port traces
# Base and ECO RTL under one bench, each with its own model revision.  The
# conflict-free runs must give identical traces.
eco-port-trace: eco-rtl
	$(PYTHON) eco/eco_trace.py --design $(ECO_DESIGN) --eco-rtl $(ECO_RTL) --out $(ECO)/port_trace \
	  --jobs $(ECO_JOBS)

eco-function: eco-size eco-alloc eco-alloc-case eco-bench eco-port-trace

# ---------------------------------------------------------------- synthesis
# The patched top is synthesized as the base top is, registers one for
# one, so that its netlist can be compared with the base netlist register
# by register.  The patch needs no define.
ECO_TOP      := $(BUILD)/ndps_top-eco
ECO_RTL_TOP   = $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_ndps_top))

.PHONY: eco-synth eco-cones eco-cones-case eco-layout eco-views
eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.key: $(ECO_RTL)/.applied FORCE
	@scripts/stage_key $@ $(ECO_RTL_TOP) $(SYNTH_FLOW) flow/ndps_top/setup.tcl flow/eco.mk

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.key
	mkdir -p $(ECO_TOP)/reports
	DESIGN=ndps_top RTL_DIR=$(ECO_RTL) SYNTH_OUT=$(ECO_TOP) SYNTH_LABEL=ndps_top-eco SYNTH_ABC_SCRIPT=speed \
	  $(YOSYS) -l $(ECO_TOP)/reports/synth.log -c flow/synth.tcl

# ---------------------------------------------------------------- cone copy
# The base netlist and the ECO netlist are compared register by register,
# and the changed registers' cones are written as an edit of the base
# top's routed database, whose own netlist names the nets to reuse.
ECO_BASE    := $(BUILD)/ndps_top
ECO_EDIT    := $(ECO_TOP)/eco_edit.tcl
ECO_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY  = $(addprefix $(ECO_LIB_DIR)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz \
                 INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
                 SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib) \
               $(ECO_LIB_DIR)/fakeram_256x128.lib $(ECO_LIB_DIR)/fakeram_256x64.lib \
               $(foreach b,$(PARTITIONS),$(BUILD)/$(b)/$(b)_slow.lib)

eco-cones: $(ECO_EDIT)

$(ECO_TOP)/cones.key: $(ECO_TOP)/synth.v FORCE
	@scripts/stage_key $@ scripts/eco_cones.py $(ECO_BASE)/synth.v $(ECO_TOP)/synth.v \
	  $(ECO_BASE)/6_final.v $(ECO_LIBERTY)

$(ECO_EDIT): $(ECO_TOP)/cones.key
	mkdir -p $(ECO_TOP)/reports
	$(PYTHON) scripts/eco_cones.py --base $(ECO_BASE)/synth.v --eco $(ECO_TOP)/synth.v \
	  --layout $(ECO_BASE)/6_final.v --liberty $(ECO_LIBERTY) --edit $@ \
	  --report $(ECO_TOP)/reports/eco_cones.rpt --work $(ECO_TOP)/reports

# The case's database has lost the changed register, so the copy must
# stop before it writes an edit.
ECO_CONES_CASE := tests/cases/eco_register_gone

eco-cones-case:
	@out=$(ECO)/cones_case; rm -rf $$out; mkdir -p $$out; \
	$(PYTHON) scripts/eco_cones.py --base $(ECO_CONES_CASE)/base.v --eco $(ECO_CONES_CASE)/eco.v \
	  --layout $(ECO_CONES_CASE)/layout.v --liberty $(ECO_LIBERTY) --edit $$out/eco_edit.tcl \
	  --report $$out/run.log --work $$out > /dev/null; status=$$?; \
	$(call must_fail,$$out/run.log,ECO CONES FAIL changed register); \
	test ! -e $$out/eco_edit.tcl

# ---------------------------------------------------------------- layout
# The edit is applied to the base top's routed database, placed and routed
# by ECO, and then written by the base's own final stage.  The stage times
# on placement estimates: with the base's SPEF read, the timer stopped the
# session after the edit (eco_revision.tcl).
$(ECO_TOP)/revision.key: $(ECO_EDIT) $(ECO_BASE)/6_final.odb $(PARTITION_VIEW_LIBS) FORCE
	@scripts/stage_key $@ $(ROUTE_DEPS) flow/eco_revision.tcl flow/ndps_top/setup.tcl \
	  constraints/ndps_top/func.sdc $(filter-out FORCE,$^)

$(ECO_TOP)/5_3_eco.odb: $(ECO_TOP)/revision.key
	mkdir -p $(ECO_TOP)/logs
	DESIGN=ndps_top OUT=$(ECO_TOP) ECO_START=$(ECO_BASE)/6_final.odb \
	  ECO_EDIT=$(ECO_EDIT) $(OPENROAD) -log $(ECO_TOP)/logs/5_3_eco.log flow/eco_revision.tcl

# A repair round of the base's ECO stage on the extracted revision: the new
# gates' long wires get buffers, and the hold that the route moved is
# mended.  The clock tree stays the base's (ECO_PORT_SKEW=0), and only new
# and resized cells move.
$(ECO_TOP)/5_3_eco.spef: $(ECO_TOP)/5_3_eco.odb flow/extract.tcl
	DESIGN=ndps_top EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(ECO_TOP)/logs/5_3_extract.log flow/extract.tcl

# The rounds mend hold up to the base's final hold slack less 1 ps, not
# to the level's 15 ps margin, so that base paths which the base's
# threshold swap left below that margin, and which sign-off passes, get no
# buffer (eco_revision_repair.tcl).
$(ECO_TOP)/hold_margin.txt: $(ECO_BASE)/6_final.odb
	awk '$$1 == "hold_wns" { m = $$2 - 1; found = 1 } \
	  END { if (!found) exit 1; if (m > 15) m = 15; if (m < 0) m = 0; printf "%.1f\n", m }' \
	  $(ECO_BASE)/reports/final_timing.rpt > $@.tmp
	mv $@.tmp $@

$(ECO_TOP)/repair.key: $(ECO_TOP)/5_3_eco.odb $(ECO_TOP)/5_3_eco.spef $(ECO_TOP)/hold_margin.txt $(PARTITION_VIEW_LIBS) FORCE
	@scripts/stage_key $@ $(ROUTE_DEPS) flow/eco.tcl flow/eco_revision_repair.tcl flow/lib/eco_port_skew.tcl flow/lib/eco_upsize.tcl \
	  flow/ndps_top/setup.tcl constraints/ndps_top/func.sdc $(filter-out FORCE,$^)

$(ECO_TOP)/5_4_eco.odb: $(ECO_TOP)/repair.key
	DESIGN=ndps_top OUT=$(ECO_TOP) ECO_ROUND=2 ECO_PORT_SKEW=0 ECO_UPSIZE_FIRST=1 ECO_LAST_DRC=eco_revision_drc.rpt \
	  ECO_HOLD_MARGIN=$$(cat $(ECO_TOP)/hold_margin.txt) \
	  $(OPENROAD) -log $(ECO_TOP)/logs/5_4_eco.log flow/eco_revision_repair.tcl

# A second repair round of the same form on the first one's extraction:
# the first round's repairs were timed on the SPEF with its new nets
# unwired, and their routed wires took eco-13r from +4.4 ps on those
# estimates to -12.6 ps (the base's reset paths into u_xbar, whose tree's
# copies the new gates load).
$(ECO_TOP)/5_4_eco.spef: $(ECO_TOP)/5_4_eco.odb flow/extract.tcl
	DESIGN=ndps_top EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(ECO_TOP)/logs/5_4_extract.log flow/extract.tcl

$(ECO_TOP)/repair2.key: $(ECO_TOP)/5_4_eco.odb $(ECO_TOP)/5_4_eco.spef $(ECO_TOP)/hold_margin.txt $(PARTITION_VIEW_LIBS) FORCE
	@scripts/stage_key $@ $(ROUTE_DEPS) flow/eco.tcl flow/eco_revision_repair.tcl flow/lib/eco_port_skew.tcl flow/lib/eco_upsize.tcl \
	  flow/ndps_top/setup.tcl constraints/ndps_top/func.sdc $(filter-out FORCE,$^)

$(ECO_TOP)/5_5_eco.odb: $(ECO_TOP)/repair2.key
	DESIGN=ndps_top OUT=$(ECO_TOP) ECO_ROUND=3 ECO_PORT_SKEW=0 ECO_UPSIZE_FIRST=1 \
	  ECO_HOLD_MARGIN=$$(cat $(ECO_TOP)/hold_margin.txt) \
	  $(OPENROAD) -log $(ECO_TOP)/logs/5_5_eco.log flow/eco_revision_repair.tcl

# The base's threshold swap for the allocator loop, on the revision's
# own loop paths.
$(ECO_TOP)/5_5_eco.spef: $(ECO_TOP)/5_5_eco.odb flow/extract.tcl
	DESIGN=ndps_top EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(ECO_TOP)/logs/5_5_extract.log flow/extract.tcl

$(ECO_TOP)/vt.key: $(ECO_TOP)/5_5_eco.odb $(ECO_TOP)/5_5_eco.spef $(PARTITION_VIEW_LIBS) FORCE
	@scripts/stage_key $@ $(ROUTE_DEPS) flow/vt_loop.tcl flow/ndps_top/setup.tcl constraints/ndps_top/func.sdc $(filter-out FORCE,$^)

$(ECO_TOP)/5_6_vt.odb: $(ECO_TOP)/vt.key
	DESIGN=ndps_top OUT=$(ECO_TOP) VT_INPUT=5_5_eco VT_OUTPUT=5_6_vt $(OPENROAD) -log $(ECO_TOP)/logs/5_6_vt.log flow/vt_loop.tcl

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef &: $(ECO_TOP)/5_6_vt.odb flow/final.tcl
	DESIGN=ndps_top OUT=$(ECO_TOP) FINAL_INPUT=5_6_vt $(OPENROAD) -log $(ECO_TOP)/logs/6_final.log flow/final.tcl

$(ECO_TOP)/klayout.lyt: $(ECO_TOP)/6_final.def
	$(PYTHON_EXE) $(LYT_TOOL) --template $(ASAP7)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PARTITION_LEFS) \
	  --reference-dir $(ECO_TOP)

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_TOP)/klayout.lyt $(PARTITION_GDS)
	GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=ndps_top \
	  -rd in_def=$(ECO_TOP)/6_final.def \
	  -rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds $(PARTITION_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_TOP)/klayout.lyt \
	  -rd layer_map="" -r $(STREAM) > $(ECO_TOP)/logs/6_gds.log 2>&1
	! grep -E '^\[?ERROR' $(ECO_TOP)/logs/6_gds.log
	test -s $@

eco-layout: $(ECO_TOP)/6_final.gds

# ---------------------------------------------------------------- views
# The revision's top has its own abstract and timing views, written as
# the base top's are, beside the base partitions' views.
$(eval $(call top_views,$(ECO_TOP)))

eco-views: $(call top_view_files,$(ECO_TOP))
