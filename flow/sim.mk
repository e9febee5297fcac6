# ============================================================================
# sim.mk
# Scan shift, reset X and port-trace checks
# ============================================================================

SIM        := $(BUILD)/sim
PYTHON     ?= python3
FLOW_HOME  ?= /opt/orfs/flow
SIM_JOBS   ?= 3
SIM_LEVELS := ndps_slice ndps_search ndps_top

# The checks read netlists from the build and never make them.  A % in a
# netlist path stands for the level.
SCAN_NETLIST  ?= $(BUILD)/%/6_final.v
RESET_NETLIST ?= $(BUILD)/%/synth.v

netlists = $(foreach level,$(2),$(subst %,$(level),$(1)))
need_files = for file in $(1); do \
	  test -s $$file || { echo "missing netlist $$file"; exit 1; }; \
	done

# $(1) log, $(2) text that the failure must print
must_fail = if [ $$status -eq 0 ]; then echo "FAIL: the bad input passed, see $(1)"; exit 1; fi; \
	grep -q '$(2)' $(1) || { echo "FAIL: failed without '$(2)', see $(1)"; exit 1; }; \
	echo "bad input refused as it must be: $$(grep -m 1 'FAIL' $(1))"

SCAN_UNITS := ndps_slice ndps_search chip chip-eco
SCAN_CASES := scan_flop_left_out scan_chain_cut scan_ring_copy_apart

.PHONY: scan-shift scan-shift-case reset-xcheck reset-xcheck-case port-trace \
        $(addprefix scan-shift-,$(SCAN_UNITS) $(SCAN_CASES)) $(addprefix reset-xcheck-,$(SIM_LEVELS))

# ---------------------------------------------------------------- cell models
# Behavioural cells that Yosys writes from the kit's Liberty files.  The
# clock gates and the physical-only cells come from scripts/sim_cells.v.
SIM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBS    := $(foreach vt,LVT SLVT, \
                 $(SIM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                 $(SIM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                 $(SIM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                 $(SIM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                 $(SIM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SIM_CELLS   := $(SIM)/cells/asap7_cells.v
SIM_MODELS  := $(SIM_CELLS) scripts/sim_cells.v models/fakeram_256x128.v models/fakeram_256x64.v

$(SIM_CELLS): flow/sim.mk
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log \
	  -p '$(foreach lib,$(SIM_LIBS),read_liberty -ignore_miss_func $(lib);) opt_clean -purge; write_verilog -noattr $@'
	grep -q '^module SDFHx1_ASAP7_75t_L' $@

# ---------------------------------------------------------------- scan shift
# Every chain of each partition and of the whole chip is traced in the
# netlist and then shifted in Verilator.  The bench and the scan-mode cone
# that it simulates are written by scripts/scan_shift.py.
SCAN_LEVELS_ndps_slice  := ndps_slice
SCAN_LEVELS_ndps_search := ndps_search
SCAN_LEVELS_chip        := ndps_top ndps_slice ndps_search
# The ECO revision's top, whose 16 new flops join chain 2, in its own
# folder and with the base partitions.
SCAN_LEVELS_chip-eco    := ndps_top-eco ndps_slice ndps_search
SCAN_TOP_chip-eco       := ndps_top
scan_top = $(or $(SCAN_TOP_$(1)),$(firstword $(SCAN_LEVELS_$(1))))
# The bench shifts the scan-mode cone of the netlists by default.  With
# SCAN_FULL=1 it shifts the netlists as they are, which takes about four
# minutes longer on the chip.  Verilator's DFG pass is left out on the
# cone, where it takes most of the conversion time, and the short run
# needs no C++ optimization.
SCAN_JOBS      ?= $(SIM_JOBS)
SCAN_FULL      ?=
SCAN_VERILATOR  = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                  $(if $(SCAN_FULL),,-fno-dfg) -j $(SCAN_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

# $(1) unit, $(2) top module, $(3) netlists, $(4) output folder, $(5) options
define scan_run
	mkdir -p $(4)
	set -o pipefail; $(PYTHON) scripts/scan_shift.py structure --top $(2) --label $(1) \
	  --models $(SIM_MODELS) --netlists $(3) --sdc constraints/$(2)/shift.sdc \
	  --chains $(4)/chains.json --bench $(4)/scan_shift_tb.sv --cone $(4)/cone.v $(5) \
	  | tee $(4)/structure.log
	$(SCAN_VERILATOR) --top-module scan_shift_tb -Mdir $(4)/obj $(4)/scan_shift_tb.sv \
	  $(if $(SCAN_FULL),$(3),$(4)/cone.v) $(SIM_MODELS) > $(4)/build.log 2>&1 \
	  || { tail -n 20 $(4)/build.log; exit 1; }
	$(4)/obj/Vscan_shift_tb +trace=$(4)/shift.trace > $(4)/run.log 2>&1 || { cat $(4)/run.log; exit 1; }
	set -o pipefail; $(PYTHON) scripts/scan_shift.py judge --chains $(4)/chains.json \
	  --trace $(4)/shift.trace | tee $(4)/judge.log
endef

define scan_unit
scan-shift-$(1): $(SIM_CELLS)
	@$$(call need_files,$$(call netlists,$$(SCAN_NETLIST),$(SCAN_LEVELS_$(1))))
	$$(call scan_run,$(1),$(call scan_top,$(1)),$$(call netlists,$$(SCAN_NETLIST),$(SCAN_LEVELS_$(1))),$(SIM)/scan/$(1),$(if $(filter chip chip-eco,$(1)),,--level-balance))
endef

$(foreach unit,$(SCAN_UNITS),$(eval $(call scan_unit,$(unit))))

# The cases break the slice netlist, and the ring case the top's chain 15.
# The structure must fail, and the shift of the broken netlist against the
# chain table of the unbroken one must fail too.
SCAN_CASE_UNIT_scan_ring_copy_apart := chip

# $(1) case, $(2) unit, $(3) its netlists
define scan_case
scan-shift-$(1): $(SIM_CELLS)
	@$$(call need_files,$(3))
	@out=$(SIM)/scan/case_$(1); mkdir -p $$$$out; \
	$(PYTHON) scripts/scan_shift.py structure --top $(firstword $(SCAN_LEVELS_$(2))) --label $(2) \
	  --models $(SIM_MODELS) --netlists $(3) \
	  --sdc constraints/$(firstword $(SCAN_LEVELS_$(2)))/shift.sdc --chains $$$$out/good_chains.json \
	  > $$$$out/good.log 2>&1 || { cat $$$$out/good.log; exit 1; }; \
	$(PYTHON) scripts/scan_shift.py edit --case tests/cases/$(1).txt --models $(SIM_MODELS) \
	  --netlist $(firstword $(3)) $(if $(word 2,$(3)),--context $(wordlist 2,9,$(3))) \
	  --out $$$$out/$(firstword $(SCAN_LEVELS_$(2))).v || exit 1; \
	status=0; $(PYTHON) scripts/scan_shift.py structure --top $(firstword $(SCAN_LEVELS_$(2))) --label $(1) \
	  --models $(SIM_MODELS) --netlists $$$$out/$(firstword $(SCAN_LEVELS_$(2))).v $(wordlist 2,9,$(3)) \
	  --sdc constraints/$(firstword $(SCAN_LEVELS_$(2)))/shift.sdc \
	  --chains $$$$out/chains.json --bench $$$$out/scan_shift_tb.sv --cone $$$$out/cone.v \
	  > $$$$out/structure.log 2>&1 || status=$$$$?; \
	$$(call must_fail,$$$$out/structure.log,SCAN STRUCTURE FAIL); \
	$$(SCAN_VERILATOR) --top-module scan_shift_tb -Mdir $$$$out/obj $$$$out/scan_shift_tb.sv \
	  $$$$out/cone.v $(SIM_MODELS) > $$$$out/build.log 2>&1 || { tail -n 20 $$$$out/build.log; exit 1; }; \
	$$$$out/obj/Vscan_shift_tb +trace=$$$$out/shift.trace > $$$$out/run.log 2>&1 || exit 1; \
	status=0; $(PYTHON) scripts/scan_shift.py judge --chains $$$$out/good_chains.json \
	  --trace $$$$out/shift.trace > $$$$out/judge.log 2>&1 || status=$$$$?; \
	$$(call must_fail,$$$$out/judge.log,SCAN SHIFT FAIL)
endef

$(foreach case,$(SCAN_CASES),$(eval $(call scan_case,$(case),$(or $(SCAN_CASE_UNIT_$(case)),ndps_slice),\
  $(call netlists,$(SCAN_NETLIST),$(SCAN_LEVELS_$(or $(SCAN_CASE_UNIT_$(case)),ndps_slice))))))

scan-shift-case: $(addprefix scan-shift-,$(SCAN_CASES))

# The units run side by side, each Verilator build on one job.
scan-shift:
	@$(MAKE) --no-print-directory -k -O -j $(SIM_JOBS) SCAN_JOBS=1 \
	  $(addprefix scan-shift-,$(SCAN_UNITS) $(SCAN_CASES))

# ---------------------------------------------------------------- reset X
# Icarus Verilog, four-state, from the netlists with every flop at X.
# A level's run passes only on its own verdict line.
RESET_LEVELS_ndps_slice  := ndps_slice
RESET_LEVELS_ndps_search := ndps_search
RESET_LEVELS_ndps_top    := ndps_top ndps_slice ndps_search

define reset_unit
reset-xcheck-$(1): $(SIM_CELLS)
	@$$(call need_files,$$(call netlists,$$(RESET_NETLIST),$(RESET_LEVELS_$(1))))
	mkdir -p $(SIM)/reset/$(1)
	$(PYTHON) scripts/reset_xcheck.py bench --level $(1) \
	  --netlist $$(call netlists,$$(RESET_NETLIST),$(1)) --out $(SIM)/reset/$(1)/reset_xcheck_tb.sv
	iverilog -g2012 -o $(SIM)/reset/$(1)/sim.vvp -s reset_xcheck_tb $(SIM)/reset/$(1)/reset_xcheck_tb.sv \
	  $$(call netlists,$$(RESET_NETLIST),$(RESET_LEVELS_$(1))) $(SIM_MODELS) \
	  > $(SIM)/reset/$(1)/compile.log 2>&1 || { cat $(SIM)/reset/$(1)/compile.log; exit 1; }
	vvp -n $(SIM)/reset/$(1)/sim.vvp > $(SIM)/reset/$(1)/run.log 2>&1; \
	  grep -E '^(RESET|$(1)|[a-z_]+ +(core|ring)_clk)' $(SIM)/reset/$(1)/run.log; \
	  grep -q '^RESET XCHECK PASS $(1)$$$$' $(SIM)/reset/$(1)/run.log
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call reset_unit,$(level))))

# The case takes the slice's status_finished register off its reset, so
# the register stays unknown.
RESET_CASE := tests/cases/reset_cut_status_finished.txt

reset-xcheck-case: $(SIM_CELLS)
	@$(call need_files,$(call netlists,$(RESET_NETLIST),ndps_slice))
	@out=$(SIM)/reset/case; mkdir -p $$out; \
	$(PYTHON) scripts/reset_xcheck.py cut --case $(RESET_CASE) --models $(SIM_MODELS) \
	  --netlist $(call netlists,$(RESET_NETLIST),ndps_slice) --out $$out/ndps_slice.v || exit 1; \
	$(PYTHON) scripts/reset_xcheck.py bench --level ndps_slice --netlist $$out/ndps_slice.v \
	  --out $$out/reset_xcheck_tb.sv || exit 1; \
	iverilog -g2012 -o $$out/sim.vvp -s reset_xcheck_tb $$out/reset_xcheck_tb.sv $$out/ndps_slice.v \
	  $(SIM_MODELS) > $$out/compile.log 2>&1 || { cat $$out/compile.log; exit 1; }; \
	vvp -n $$out/sim.vvp > $$out/run.log 2>&1; \
	grep -q '^RESET XCHECK PASS' $$out/run.log; status=$$?; \
	$(call must_fail,$$out/run.log,RESET FAIL status_finished)

reset-xcheck:
	@$(MAKE) --no-print-directory -k -O -j $(SIM_JOBS) $(addprefix reset-xcheck-,$(SIM_LEVELS)) \
	  reset-xcheck-case

# ---------------------------------------------------------------- port traces
# The first line of RTL_FREEZE names the frozen RTL.  The case patch must
# make the first run differ.
FROZEN          ?= $(shell head -n 1 RTL_FREEZE 2>/dev/null)
PORT_TRACE_CASE := tests/cases/port_trace_late_report.patch

port-trace:
	@test -n "$(FROZEN)" || { echo "no frozen commit: set FROZEN or RTL_FREEZE"; exit 1; }
	$(PYTHON) scripts/port_trace.py --frozen $(FROZEN) --out $(SIM)/port_trace --jobs $(SIM_JOBS) \
	  --case $(PORT_TRACE_CASE)
