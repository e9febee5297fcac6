# ============================================================================
# checks.mk
# Final-layout checks and their failing cases
# ============================================================================

CHECK_STAGE     ?= 6_final
CHECKS_OUT      ?= $(BUILD)/checks
CHECK_VIEWS     ?= $(CHECKS_OUT)/views
CHECK_CASES_OUT := $(CHECKS_OUT)/cases

CHECK_OPENROAD := openroad -no_init -exit
CHECK_STA      := sta -no_init -no_splash -threads 1 -exit
CHECK_ENV       = BUILD=$(BUILD) CHECK_STAGE=$(CHECK_STAGE) CHECK_VIEWS=$(CHECK_VIEWS) THREADS=1

CHECK_LEVELS  := ndps_slice ndps_search ndps_top
TIMING_VIEWS  := top ndps_slice ndps_search flat
TIMING_RUNS   := slow_func slow_shift fast_func fast_shift

# ---------------------------------------------------------------- views
# Before 6_final the stage's netlist and a placement estimate stand in for
# the final netlist and SPEF.
ifeq ($(CHECK_STAGE),6_final)
check_views =
else
check_views = $(foreach level,$(1),$(CHECK_VIEWS)/$(level).done)
endif

$(CHECK_VIEWS)/%.done: FORCE
	@mkdir -p $(CHECK_VIEWS)
	rm -f $@ $(CHECK_VIEWS)/$*_$(CHECK_STAGE).v $(CHECK_VIEWS)/$*_$(CHECK_STAGE).spef
	CHECK_LEVEL=$* $(CHECK_ENV) CHECKS_OUT=$(CHECKS_OUT) \
	  $(CHECK_OPENROAD) -log $(CHECK_VIEWS)/$*.log scripts/stage_views.tcl > /dev/null
	test -s $(CHECK_VIEWS)/$*_$(CHECK_STAGE).spef
	touch $@

# ---------------------------------------------------------------- reports
# A job keeps going when its check fails, so that the checks behind it
# still run.  It stops only when the script ends without a verdict, and
# checks-final judges the verdicts.

# $(1) view, $(2) corner, $(3) mode
define timing_job
$(CHECKS_OUT)/timing_$(1)_$(2)_$(3).rpt: $(call check_views,$(if $(filter flat top,$(1)),ndps_top) \
    $(if $(filter flat,$(1)),ndps_slice ndps_search,$(filter-out flat top,$(1)))) \
    $(if $(filter flat,$(1)),$(foreach view,top ndps_slice ndps_search,$(CHECKS_OUT)/timing_$(view)_$(2)_$(3).rpt)) FORCE
	@mkdir -p $(CHECKS_OUT)/logs
	rm -f $$@ $$(basename $$@).fig
	-TIMING_VIEW=$(1) TIMING_CORNER=$(2) TIMING_MODE=$(3) CHECKS_OUT=$(CHECKS_OUT) $(CHECK_ENV) \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_OUT)/logs/timing_$(1)_$(2)_$(3).log 2>&1
	grep -q '^verdict' $$@
endef

$(foreach view,$(TIMING_VIEWS),$(foreach run,$(TIMING_RUNS),$(eval \
  $(call timing_job,$(view),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run)))))))

$(CHECKS_OUT)/final_%.rpt: FORCE
	@mkdir -p $(CHECKS_OUT)/logs
	rm -f $@
	-CHECK_LEVEL=$* CHECKS_OUT=$(CHECKS_OUT) $(CHECK_ENV) \
	  $(CHECK_OPENROAD) -log $(CHECKS_OUT)/logs/final_$*.log scripts/check_final.tcl > /dev/null
	grep -q '^verdict' $@

# The top feeds each partition, and each partition's power loads the top.
$(CHECKS_OUT)/ir/sources.rpt: FORCE
	@mkdir -p $(CHECKS_OUT)/ir
	rm -f $@ $(CHECKS_OUT)/ir/sources_*.txt
	-CHECKS_OUT=$(CHECKS_OUT) $(CHECK_ENV) \
	  $(CHECK_OPENROAD) -log $(CHECKS_OUT)/ir/sources.log scripts/ir_sources.tcl > /dev/null
	grep -q '^verdict' $@

$(CHECKS_OUT)/ir/ir_ndps_slice.rpt $(CHECKS_OUT)/ir/ir_ndps_search.rpt: $(CHECKS_OUT)/ir/sources.rpt
$(CHECKS_OUT)/ir/ir_ndps_top.rpt: $(CHECKS_OUT)/ir/ir_ndps_slice.rpt $(CHECKS_OUT)/ir/ir_ndps_search.rpt

$(CHECKS_OUT)/ir/ir_%.rpt: FORCE
	rm -f $@ $(CHECKS_OUT)/ir/ir_$*.fig
	-CHECK_LEVEL=$* CHECKS_OUT=$(CHECKS_OUT) $(CHECK_ENV) \
	  $(CHECK_OPENROAD) -log $(CHECKS_OUT)/ir/ir_$*.log scripts/ir_drop.tcl > /dev/null
	grep -q '^verdict' $@

$(CHECKS_OUT)/ir/ir_sum.rpt: $(CHECKS_OUT)/ir/ir_ndps_top.rpt FORCE
	rm -f $@
	-CHECKS_OUT=$(CHECKS_OUT) $(CHECK_ENV) tclsh scripts/ir_sum.tcl > $(CHECKS_OUT)/ir/ir_sum.log 2>&1
	grep -q '^verdict' $@

# ---------------------------------------------------------------- checks-final
# Jobs run one thread each, THREADS of them at a time.
# The IR chain is the longest, so it is asked for first.
CHECK_REPORTS := \
  $(CHECKS_OUT)/ir/sources.rpt \
  $(foreach level,$(CHECK_LEVELS),$(CHECKS_OUT)/ir/ir_$(level).rpt) \
  $(CHECKS_OUT)/ir/ir_sum.rpt \
  $(foreach run,$(TIMING_RUNS),$(CHECKS_OUT)/timing_flat_$(run).rpt) \
  $(foreach level,$(CHECK_LEVELS),$(CHECKS_OUT)/final_$(level).rpt)

checks-jobs: $(CHECK_REPORTS)

TIMING_REFERENCES := $(foreach view,top ndps_slice ndps_search,$(foreach run,$(TIMING_RUNS),\
                       $(CHECKS_OUT)/timing_$(view)_$(run).rpt))

checks-final:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECK_REPORTS) $(TIMING_REFERENCES) $(CHECKS_OUT)/summary.rpt
	@date +%s > $(CHECKS_OUT)/start
	-$(MAKE) --no-print-directory -k -j$(THREADS) checks-jobs
	@for report in $(CHECK_REPORTS) $(TIMING_REFERENCES); do \
	  verdict=$$(grep -h '^verdict' $$report 2>/dev/null || echo "verdict MISSING"); \
	  printf '%-52s %s\n' "$$verdict" "$$report"; \
	done | tee $(CHECKS_OUT)/summary.rpt
	@echo "stage $(CHECK_STAGE), $$(( $$(date +%s) - $$(cat $(CHECKS_OUT)/start) )) s at $(THREADS) jobs" \
	  | tee -a $(CHECKS_OUT)/summary.rpt
	@! grep -vq '^verdict PASS\|^stage ' $(CHECKS_OUT)/summary.rpt

# ---------------------------------------------------------------- failing cases
# Each case must make its check fail, and on the item named here.
# $(1) case, $(2) command, $(3) report, $(4) item that must fail
define expect_failure
	@mkdir -p $(CHECK_CASES_OUT)/$(1)
	@rm -f $(3)
	@if $(2) > $(CHECK_CASES_OUT)/$(1)/run.log 2>&1; then \
	  echo "FAIL  case $(1): the bad input passed"; exit 1; \
	elif grep -q '^FAIL  $(4)' $(3); then \
	  echo "PASS  case $(1): $$(grep -m 1 '^FAIL  $(4)' $(3) | cut -c 7-)"; \
	else \
	  echo "FAIL  case $(1): it failed, but not on $(4)"; tail -n 5 $(CHECK_CASES_OUT)/$(1)/run.log; exit 1; \
	fi
endef

CHECK_CASE_ENV = CHECK_STAGE=$(CHECK_STAGE) CHECK_VIEWS=$(CHECK_VIEWS) BUILD=$(BUILD) THREADS=1

CHECK_CASES := short_clock flat_reference keepout_intrusion keepout_intrusion_top wide_channel slvt_share \
               blocked_core clock_load bank_power ir_sum_over clock_cut_figures

.PHONY: checks-final checks-jobs checks-cases $(addprefix checks-case-,$(CHECK_CASES))

checks-cases:
	$(MAKE) --no-print-directory -k -j$(THREADS) $(addprefix checks-case-,$(CHECK_CASES))

# The flat view takes its port budgets against the top view's reference
# registers, so each case times the top view first.
checks-case-short_clock: $(call check_views,$(CHECK_LEVELS))
	@mkdir -p $(CHECK_CASES_OUT)/short_clock
	-TIMING_VIEW=top TIMING_CORNER=slow TIMING_MODE=func TIMING_SDC=tests/cases/short_clock_func.sdc \
	  CHECKS_OUT=$(CHECK_CASES_OUT)/short_clock $(CHECK_CASE_ENV) \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_CASES_OUT)/short_clock/top.log 2>&1
	$(call expect_failure,short_clock,TIMING_VIEW=flat TIMING_CORNER=slow TIMING_MODE=func \
	  TIMING_SDC=tests/cases/short_clock_func.sdc CHECKS_OUT=$(CHECK_CASES_OUT)/short_clock $(CHECK_CASE_ENV) \
	  $(CHECK_STA) scripts/flat_timing.tcl,$(CHECK_CASES_OUT)/short_clock/timing_flat_slow_func.rpt,setup WNS)

# The top view's figures without its reference registers: the flat view
# cannot take the top's port budgets and fails on its constraints.
checks-case-flat_reference: $(call check_views,$(CHECK_LEVELS))
	@mkdir -p $(CHECK_CASES_OUT)/flat_reference
	-TIMING_VIEW=top TIMING_CORNER=fast TIMING_MODE=func CHECKS_OUT=$(CHECK_CASES_OUT)/flat_reference \
	  $(CHECK_CASE_ENV) $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_CASES_OUT)/flat_reference/top.log 2>&1
	grep -q '^reference ' $(CHECK_CASES_OUT)/flat_reference/timing_top_fast_func.fig
	sed -i '/^reference /d' $(CHECK_CASES_OUT)/flat_reference/timing_top_fast_func.fig
	$(call expect_failure,flat_reference,TIMING_VIEW=flat TIMING_CORNER=fast TIMING_MODE=func \
	  CHECKS_OUT=$(CHECK_CASES_OUT)/flat_reference $(CHECK_CASE_ENV) \
	  $(CHECK_STA) scripts/flat_timing.tcl,$(CHECK_CASES_OUT)/flat_reference/timing_flat_fast_func.rpt,constraints)

checks-case-keepout_intrusion:
	$(call expect_failure,keepout_intrusion,CHECK_LEVEL=ndps_search \
	  CHECK_PATCH=tests/cases/keepout_intrusion_final.tcl CHECKS_OUT=$(CHECK_CASES_OUT)/keepout_intrusion \
	  $(CHECK_CASE_ENV) $(CHECK_OPENROAD) scripts/check_final.tcl,$(CHECK_CASES_OUT)/keepout_intrusion/final_ndps_search.rpt,keep-out signal wires)

checks-case-keepout_intrusion_top:
	$(call expect_failure,keepout_intrusion_top,CHECK_LEVEL=ndps_top \
	  CHECK_PATCH=tests/cases/keepout_intrusion_final.tcl CHECKS_OUT=$(CHECK_CASES_OUT)/keepout_intrusion_top \
	  $(CHECK_CASE_ENV) $(CHECK_OPENROAD) scripts/check_final.tcl,$(CHECK_CASES_OUT)/keepout_intrusion_top/final_ndps_top.rpt,keep-out special wires)

checks-case-wide_channel:
	$(call expect_failure,wide_channel,CHECK_LEVEL=ndps_top \
	  CHECK_PATCH=tests/cases/wide_channel_final.tcl CHECKS_OUT=$(CHECK_CASES_OUT)/wide_channel \
	  $(CHECK_CASE_ENV) $(CHECK_OPENROAD) scripts/check_final.tcl,$(CHECK_CASES_OUT)/wide_channel/final_ndps_top.rpt,channel)

checks-case-slvt_share:
	$(call expect_failure,slvt_share,CHECK_LEVEL=ndps_slice \
	  CHECK_PATCH=tests/cases/slvt_share_final.tcl CHECKS_OUT=$(CHECK_CASES_OUT)/slvt_share \
	  $(CHECK_CASE_ENV) $(CHECK_OPENROAD) scripts/check_final.tcl,$(CHECK_CASES_OUT)/slvt_share/final_ndps_slice.rpt,SLVT share)

checks-case-blocked_core:
	$(call expect_failure,blocked_core,CHECK_LEVEL=ndps_slice \
	  CHECK_PATCH=tests/cases/blocked_core_final.tcl CHECKS_OUT=$(CHECK_CASES_OUT)/blocked_core \
	  $(CHECK_CASE_ENV) $(CHECK_OPENROAD) scripts/check_final.tcl,$(CHECK_CASES_OUT)/blocked_core/final_ndps_slice.rpt,utilization)

checks-case-clock_load:
	$(call expect_failure,clock_load,CHECK_LEVEL=ndps_slice \
	  CHECK_PATCH=tests/cases/clock_load_final.tcl CHECKS_OUT=$(CHECK_CASES_OUT)/clock_load \
	  $(CHECK_CASE_ENV) $(CHECK_OPENROAD) scripts/check_final.tcl,$(CHECK_CASES_OUT)/clock_load/final_ndps_slice.rpt,clock slew)

# The partition is fed from the top's grid, so the top's sources step runs first.
checks-case-bank_power:
	@mkdir -p $(CHECK_CASES_OUT)/bank_power
	CHECKS_OUT=$(CHECK_CASES_OUT)/bank_power $(CHECK_CASE_ENV) \
	  $(CHECK_OPENROAD) -log $(CHECK_CASES_OUT)/bank_power/sources.log scripts/ir_sources.tcl > /dev/null
	$(call expect_failure,bank_power,CHECK_LEVEL=ndps_slice \
	  CHECK_PATCH=tests/cases/bank_power_ir.tcl CHECKS_OUT=$(CHECK_CASES_OUT)/bank_power \
	  $(CHECK_CASE_ENV) $(CHECK_OPENROAD) scripts/ir_drop.tcl,$(CHECK_CASES_OUT)/bank_power/ir/ir_ndps_slice.rpt,IR drop VDD)

checks-case-ir_sum_over:
	@rm -rf $(CHECK_CASES_OUT)/ir_sum_over && mkdir -p $(CHECK_CASES_OUT)/ir_sum_over/ir
	cp tests/cases/ir_sum_over/*.fig $(CHECK_CASES_OUT)/ir_sum_over/ir/
	$(call expect_failure,ir_sum_over,CHECKS_OUT=$(CHECK_CASES_OUT)/ir_sum_over CHECK_STAGE=6_final \
	  tclsh scripts/ir_sum.tcl,$(CHECK_CASES_OUT)/ir_sum_over/ir/ir_sum.rpt,VDD ndps_slice + top)

# The hand-off SDC's generator on a clock that reaches no register: it
# must stop on the clock and leave no file behind.
checks-case-clock_cut_figures:
	$(call expect_failure,clock_cut_figures,SDC_LEVEL=ndps_search SDC_MODE=func SDC_LAYOUT=$(BUILD)/ndps_search \
	  SDC_VIEWS=$(BUILD) SDC_OUT=$(CHECK_CASES_OUT)/clock_cut_figures/func.sdc \
	  SDC_PATCH=tests/cases/clock_cut_figures.tcl $(CHECK_OPENROAD) scripts/sdc_figures.tcl,\
	  $(CHECK_CASES_OUT)/clock_cut_figures/run.log,figures core_clk)
	@test ! -e $(CHECK_CASES_OUT)/clock_cut_figures/func.sdc \
	  || { echo "FAIL  case clock_cut_figures: a file was written"; exit 1; }
