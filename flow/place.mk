# ============================================================================
# place.mk
# Floorplan, placement and floorplan check targets
# ============================================================================

OPENROAD       ?= openroad -no_init -exit
PARTITIONS     := ndps_slice ndps_search
PLACE_LEVELS   := ndps_slice ndps_search ndps_top
FLOW_LIBS      := flow/lib/common.tcl flow/lib/row.tcl flow/lib/floorplan_lib.tcl
FLOORPLAN_DEPS  = flow/floorplan.tcl $(FLOW_LIBS)
PLACE_DEPS      = flow/place.tcl flow/scan_swap.tcl $(FLOW_LIBS) flow/lib/place_lib.tcl
BLOCK_CORNERS  := slow fast typical
BLOCK_VIEWS     = $(foreach b,$(PARTITIONS),$(BUILD)/$(b)/$(b).lef \
                    $(foreach c,$(BLOCK_CORNERS),$(BUILD)/$(b)/$(b)_$(c).lib))

.PHONY: floorplan place place-ci check-floorplan \
        $(addprefix floorplan-,$(PLACE_LEVELS)) $(addprefix place-,$(PLACE_LEVELS))

floorplan: $(addprefix floorplan-,$(PLACE_LEVELS))
place: $(addprefix place-,$(PLACE_LEVELS))

# ---------------------------------------------------------------- stages
# $(1) level, $(2) the hardened blocks' views, which every stage of the
# level reads (the placer's timing and repairs take their Liberty arcs)
define place_level
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place_detail.odb

$(BUILD)/$(1)/floorplan.key: $(BUILD)/$(1)/synth.v $(2) FORCE
	scripts/stage_key $$@ $(FLOORPLAN_DEPS) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.key
	mkdir -p $(BUILD)/$(1)/logs
	DESIGN=$(1) $(OPENROAD) -log $(BUILD)/$(1)/logs/1_floorplan.log flow/floorplan.tcl

$(BUILD)/$(1)/global.key: $(BUILD)/$(1)/1_floorplan.odb $(2) FORCE
	scripts/stage_key $$@ $(PLACE_DEPS) flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/2_place_global.odb: $(BUILD)/$(1)/global.key
	DESIGN=$(1) STAGE=global $(OPENROAD) -log $(BUILD)/$(1)/logs/2_place_global.log flow/place.tcl

$(BUILD)/$(1)/detail.key: $(BUILD)/$(1)/2_place_global.odb $(2) FORCE
	scripts/stage_key $$@ $(PLACE_DEPS) flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/3_place_detail.odb: $(BUILD)/$(1)/detail.key
	DESIGN=$(1) STAGE=detail $(OPENROAD) -log $(BUILD)/$(1)/logs/3_place_detail.log flow/place.tcl
endef

$(foreach level,$(PARTITIONS),$(eval $(call place_level,$(level),)))
$(eval $(call place_level,ndps_top,$(BLOCK_VIEWS)))

# ---------------------------------------------------------------- CI
# The slice through global placement.  The stages stop on SDC warnings,
# unconstrained endpoints, illegal macros and unconnected supply pins.
place-ci: $(BUILD)/ndps_slice/2_place_global.odb

check-floorplan:
	status=0; \
	for level in $(PLACE_LEVELS); do \
	  CHECK_LEVEL=$$level $(OPENROAD) -log $(BUILD)/check_floorplan_$$level.log \
	    scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- pictures
# Layout pictures of the placed levels for the documents, drawn from the
# databases in the build as they stand, like check-floorplan.  Each must
# stay under 300 KB.
PYTHON_EXE ?= python3

.PHONY: pictures pictures-routed
pictures:
	mkdir -p $(BUILD)/pictures
	for level in $(PLACE_LEVELS); do \
	  PICTURE_DB=$(BUILD)/$$level/3_place_detail.odb PICTURE_LEVEL=$$level \
	  PICTURE_BOXES=$(BUILD)/pictures/$$level.boxes \
	    $(OPENROAD) -log $(BUILD)/pictures/$$level.log scripts/layout_picture.tcl && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/$$level.boxes \
	    doc/images/$${level}_placed.png && \
	  test $$(stat -c %s doc/images/$${level}_placed.png) -lt 307200 || exit 1; \
	done

# ---------------------------------------------------------------- test cases
# make place-case CASE=tests/cases/NAME runs the slice through global
# placement with one broken input: an SDC (.sdc), a floorplan patch
# (*_floorplan.tcl) or a placement patch (*_place.tcl).  It must fail.
CASE_OUT = $(BUILD)/cases/$(basename $(notdir $(CASE)))
CASE_ENV = $(if $(filter %.sdc,$(CASE)),SDC=$(CASE)) \
           $(if $(filter %_floorplan.tcl,$(CASE)),FLOORPLAN_PATCH=$(CASE)) \
           $(if $(filter %_place.tcl,$(CASE)),PLACE_PATCH=$(CASE))

.PHONY: place-case check-case
place-case: $(BUILD)/ndps_slice/synth.v
	mkdir -p $(CASE_OUT)/logs
	DESIGN=ndps_slice OUT=$(CASE_OUT) $(CASE_ENV) \
	  $(OPENROAD) -log $(CASE_OUT)/logs/1_floorplan.log flow/floorplan.tcl
	DESIGN=ndps_slice OUT=$(CASE_OUT) STAGE=global $(CASE_ENV) \
	  $(OPENROAD) -log $(CASE_OUT)/logs/2_place_global.log flow/place.tcl

# make check-case CASE=tests/cases/NAME_floorplan.tcl checks that case's
# placed slice, which the floorplan check must reject.
check-case: place-case
	CHECK_LEVEL=ndps_slice CHECK_DB=$(CASE_OUT)/2_place_global.odb \
	  $(OPENROAD) -log $(CASE_OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The same picture of each level's final database.
pictures-routed:
	mkdir -p $(BUILD)/pictures
	for level in $(PLACE_LEVELS); do \
	  PICTURE_DB=$(BUILD)/$$level/6_final.odb PICTURE_LEVEL=$$level \
	  PICTURE_BOXES=$(BUILD)/pictures/$${level}_routed.boxes \
	    $(OPENROAD) -log $(BUILD)/pictures/$${level}_routed.log scripts/layout_picture.tcl && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/$${level}_routed.boxes \
	    doc/images/$${level}_routed.png && \
	  test $$(stat -c %s doc/images/$${level}_routed.png) -lt 307200 || exit 1; \
	done
