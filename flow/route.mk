# ============================================================================
# route.mk
# Clock tree, routing, final, GDS and view targets
# ============================================================================

ROUTE_DEPS  = $(FLOW_LIBS) flow/lib/place_lib.tcl flow/lib/route_lib.tcl flow/lib/stage.tcl
KLAYOUT    ?= klayout
LYT_TOOL   := $(FLOW_HOME)/util/generate_klayout_tech.py
STREAM     := $(FLOW_HOME)/util/def2stream.py
ASAP7      := $(FLOW_HOME)/platforms/asap7

top_view_files = $(1)/ndps_top.lef $(foreach c,$(BLOCK_CORNERS),$(1)/ndps_top_$(c).lib)
TOP_VIEWS      = $(call top_view_files,$(BUILD)/ndps_top)

.PHONY: cts grt route final gds views \
        $(addprefix cts-,$(PLACE_LEVELS)) $(addprefix grt-,$(PLACE_LEVELS)) \
        $(addprefix route-,$(PLACE_LEVELS)) $(addprefix final-,$(PLACE_LEVELS)) \
        $(addprefix gds-,$(PLACE_LEVELS))

cts:   $(addprefix cts-,$(PLACE_LEVELS))
grt:   $(addprefix grt-,$(PLACE_LEVELS))
route: $(addprefix route-,$(PLACE_LEVELS))
final: $(addprefix final-,$(PLACE_LEVELS))
gds:   $(addprefix gds-,$(PLACE_LEVELS))
views: $(BLOCK_VIEWS) $(TOP_VIEWS)

# ---------------------------------------------------------------- stages
# $(1) level, $(2) GDS of the hardened blocks inside it, $(3) their LEFs,
# $(4) their clock insertion, $(5) the stage that the final stage reads,
# $(6) their timing views, which every stage of the level reads: a stage
# is run again when a view changes, as when its own inputs do
define route_level
cts-$(1):   $(BUILD)/$(1)/4_cts.odb
eco-$(1):   $(BUILD)/$(1)/5_6_eco.odb
grt-$(1):   $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
final-$(1): $(BUILD)/$(1)/6_final.odb
gds-$(1):   $(BUILD)/$(1)/6_final.gds

$(BUILD)/$(1)/cts.key: $(BUILD)/$(1)/3_place_detail.odb $(4) $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/cts.tcl flow/scan_swap.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.key
	DESIGN=$(1) $(OPENROAD) -log $(BUILD)/$(1)/logs/4_cts.log flow/cts.tcl

$(BUILD)/$(1)/grt.key: $(BUILD)/$(1)/4_cts.odb $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/grt.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/grt.key
	DESIGN=$(1) $(OPENROAD) -log $(BUILD)/$(1)/logs/5_1_grt.log flow/grt.tcl

$(BUILD)/$(1)/route.key: $(BUILD)/$(1)/5_1_grt.odb $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/droute.tcl flow/$(1)/setup.tcl $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/route.key
	DESIGN=$(1) $(OPENROAD) -log $(BUILD)/$(1)/logs/5_2_route.log flow/droute.tcl

$(BUILD)/$(1)/5_2_route.spef: $(BUILD)/$(1)/5_2_route.odb flow/extract.tcl
	DESIGN=$(1) EXTRACT_DB=$$< EXTRACT_SPEF=$$@ $(OPENROAD) -log $(BUILD)/$(1)/logs/5_2_extract.log flow/extract.tcl

$(BUILD)/$(1)/eco.key: $(BUILD)/$(1)/5_2_route.odb $(BUILD)/$(1)/5_2_route.spef $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/eco.tcl flow/lib/eco_port_skew.tcl flow/lib/eco_upsize.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/eco.key
	DESIGN=$(1) ECO_ROUND=1 $(OPENROAD) -log $(BUILD)/$(1)/logs/5_3_eco.log flow/eco.tcl

# A second round repairs what the first round's route disturbed.
$(BUILD)/$(1)/5_3_eco.spef: $(BUILD)/$(1)/5_3_eco.odb flow/extract.tcl
	DESIGN=$(1) EXTRACT_DB=$$< EXTRACT_SPEF=$$@ $(OPENROAD) -log $(BUILD)/$(1)/logs/5_3_extract.log flow/extract.tcl

$(BUILD)/$(1)/eco2.key: $(BUILD)/$(1)/5_3_eco.odb $(BUILD)/$(1)/5_3_eco.spef $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/eco.tcl flow/lib/eco_port_skew.tcl flow/lib/eco_upsize.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_4_eco.odb: $(BUILD)/$(1)/eco2.key
	DESIGN=$(1) ECO_ROUND=2 $(OPENROAD) -log $(BUILD)/$(1)/logs/5_4_eco.log flow/eco.tcl

# A third round gives the router room around what the second left
# (the wires of the cells near each leftover violation are freed too).
$(BUILD)/$(1)/5_4_eco.spef: $(BUILD)/$(1)/5_4_eco.odb flow/extract.tcl
	DESIGN=$(1) EXTRACT_DB=$$< EXTRACT_SPEF=$$@ $(OPENROAD) -log $(BUILD)/$(1)/logs/5_4_extract.log flow/extract.tcl

$(BUILD)/$(1)/eco3.key: $(BUILD)/$(1)/5_4_eco.odb $(BUILD)/$(1)/5_4_eco.spef $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/eco.tcl flow/lib/eco_port_skew.tcl flow/lib/eco_upsize.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_5_eco.odb: $(BUILD)/$(1)/eco3.key
	DESIGN=$(1) ECO_ROUND=3 $(OPENROAD) -log $(BUILD)/$(1)/logs/5_5_eco.log flow/eco.tcl

# A fourth round keeps the router's wires away from a macro's edge where
# a violation against the macro outlived the third.
$(BUILD)/$(1)/5_5_eco.spef: $(BUILD)/$(1)/5_5_eco.odb flow/extract.tcl
	DESIGN=$(1) EXTRACT_DB=$$< EXTRACT_SPEF=$$@ $(OPENROAD) -log $(BUILD)/$(1)/logs/5_5_extract.log flow/extract.tcl

$(BUILD)/$(1)/eco4.key: $(BUILD)/$(1)/5_5_eco.odb $(BUILD)/$(1)/5_5_eco.spef $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/eco.tcl flow/lib/eco_port_skew.tcl flow/lib/eco_upsize.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_6_eco.odb: $(BUILD)/$(1)/eco4.key
	DESIGN=$(1) ECO_ROUND=4 $(OPENROAD) -log $(BUILD)/$(1)/logs/5_6_eco.log flow/eco.tcl

$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/$(or $(5),5_6_eco).odb $(6) FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/final.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef &: $(BUILD)/$(1)/final.key
	DESIGN=$(1) FINAL_INPUT=$(or $(5),5_6_eco) $(OPENROAD) -log $(BUILD)/$(1)/logs/6_final.log flow/final.tcl

# The layer table's LEF paths count from the DEF's folder, so it is
# written beside the DEF.
$(BUILD)/$(1)/klayout.lyt: $(BUILD)/$(1)/6_final.def
	$(PYTHON_EXE) $(LYT_TOOL) --template $(ASAP7)/KLayout/asap7.lyt --output $$@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(3) \
	  --reference-dir $(BUILD)/$(1)

# fakeram has a LEF and no layout, so its cells stay empty in the stream.
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/klayout.lyt $(2)
	GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$(BUILD)/$(1)/6_final.def \
	  -rd in_files="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds $(2)" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	  -rd layer_map="" -r $(STREAM) > $(BUILD)/$(1)/logs/6_gds.log 2>&1
	! grep -E '^\[?ERROR' $(BUILD)/$(1)/logs/6_gds.log
	test -s $$@
endef

PARTITION_GDS  := $(foreach b,$(PARTITIONS),$(BUILD)/$(b)/6_final.gds)
PARTITION_LEFS := $(foreach b,$(PARTITIONS),$(BUILD)/$(b)/$(b).lef)

$(foreach level,$(PARTITIONS),$(eval $(call route_level,$(level),,$(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram_256x64.lef,,5_8_eco)))

# A partition's fifth round frees the nets around what the fourth left,
# as the third round does, and blocks no macro edge (flow/eco_round5.tcl);
# its sixth round blocks a macro's edge again where a violation against
# the macro outlived the fifth, as the fourth round does: close-8's fifth
# round mended the M4 spacing at SRAM bank 3's west edge and brought back
# the M3 spacing at its north edge that the fourth round's strip had kept
# away.  A round that reads no violation and changes nothing leaves its
# detailed route out.
define partition_round
$(BUILD)/$(1)/5_$(3)_eco.spef: $(BUILD)/$(1)/5_$(3)_eco.odb flow/extract.tcl
	DESIGN=$(1) EXTRACT_DB=$$< EXTRACT_SPEF=$$@ $(OPENROAD) -log $(BUILD)/$(1)/logs/5_$(3)_extract.log flow/extract.tcl

$(BUILD)/$(1)/eco$(2).key: $(BUILD)/$(1)/5_$(3)_eco.odb $(BUILD)/$(1)/5_$(3)_eco.spef FORCE
	scripts/stage_key $$@ $(ROUTE_DEPS) flow/eco.tcl $(filter-out flow/eco.tcl,$(4)) flow/lib/eco_port_skew.tcl flow/lib/eco_upsize.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc $$(filter-out FORCE,$$^)

$(BUILD)/$(1)/5_$(5)_eco.odb: $(BUILD)/$(1)/eco$(2).key
	DESIGN=$(1) ECO_ROUND=$(2) $(OPENROAD) -log $(BUILD)/$(1)/logs/5_$(5)_eco.log $(4)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_round,$(level),5,6,flow/eco_round5.tcl,7)))
$(foreach level,$(PARTITIONS),$(eval $(call partition_round,$(level),6,7,flow/eco.tcl,8)))
PARTITION_INSERTION := $(foreach b,$(PARTITIONS),$(BUILD)/$(b)/$(b)_slow_insertion.txt)
PARTITION_VIEW_LIBS := $(foreach b,$(PARTITIONS),$(foreach c,$(BLOCK_CORNERS),$(BUILD)/$(b)/$(b)_$(c).lib))
$(eval $(call route_level,ndps_top,$(PARTITION_GDS),$(PARTITION_LEFS),$(PARTITION_INSERTION),5_8_edge,$(PARTITION_VIEW_LIBS)))

# The top's last ECO round is followed by the allocator loop's threshold
# swap (flow/vt_loop.tcl), timed on the round's own extraction.
$(BUILD)/ndps_top/5_6_eco.spef: $(BUILD)/ndps_top/5_6_eco.odb flow/extract.tcl
	DESIGN=ndps_top EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(BUILD)/ndps_top/logs/5_6_extract.log flow/extract.tcl

$(BUILD)/ndps_top/vt.key: $(BUILD)/ndps_top/5_6_eco.odb $(BUILD)/ndps_top/5_6_eco.spef $(PARTITION_VIEW_LIBS) FORCE
	scripts/stage_key $@ $(ROUTE_DEPS) flow/vt_loop.tcl flow/ndps_top/setup.tcl constraints/ndps_top/func.sdc $(filter-out FORCE,$^)

$(BUILD)/ndps_top/5_7_vt.odb: $(BUILD)/ndps_top/vt.key
	DESIGN=ndps_top VT_INPUT=5_6_eco VT_OUTPUT=5_7_vt $(OPENROAD) -log $(BUILD)/ndps_top/logs/5_7_vt.log flow/vt_loop.tcl

# Wires left at a partition's pin edge by the last ECO round are routed
# again with every layer under the pins kept out of the edge
# (flow/eco_edge.tcl); the swap changed no wire.
$(BUILD)/ndps_top/edge.key: $(BUILD)/ndps_top/5_7_vt.odb $(BUILD)/ndps_top/5_6_eco.odb $(PARTITION_VIEW_LIBS) FORCE
	scripts/stage_key $@ $(ROUTE_DEPS) flow/eco_edge.tcl flow/ndps_top/setup.tcl $(filter-out FORCE,$^) \
	  $(BUILD)/ndps_top/reports/eco4_drc.rpt

$(BUILD)/ndps_top/5_8_edge.odb: $(BUILD)/ndps_top/edge.key
	DESIGN=ndps_top EDGE_INPUT=5_7_vt EDGE_OUTPUT=5_8_edge EDGE_LAST_DRC=eco4_drc.rpt \
	  $(OPENROAD) -log $(BUILD)/ndps_top/logs/5_8_edge.log flow/eco_edge.tcl

# ---------------------------------------------------------------- partition views
# One session a corner, so that each view keeps its own clock-to-output.
define block_views
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_slow_insertion.txt &: $(BUILD)/$(1)/6_final.odb flow/views.tcl
	DESIGN=$(1) CORNER=slow $(OPENROAD) -log $(BUILD)/$(1)/logs/views_slow.log flow/views.tcl

$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/6_final.odb flow/views.tcl
	DESIGN=$(1) CORNER=fast $(OPENROAD) -log $(BUILD)/$(1)/logs/views_fast.log flow/views.tcl

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/6_final.odb flow/views.tcl
	DESIGN=$(1) CORNER=typical $(OPENROAD) -log $(BUILD)/$(1)/logs/views_typical.log flow/views.tcl
endef

$(foreach level,$(PARTITIONS),$(eval $(call block_views,$(level))))

# ---------------------------------------------------------------- top views
# The top is handed over as one macro, in each revision.  Each corner's
# session reads the partitions' views of that corner alone.
# $(1) folder of the top's layout
partition_libs = $(foreach b,$(PARTITIONS),$(BUILD)/$(b)/$(b)_$(1).lib)

define top_views
$(1)/ndps_top.lef $(1)/ndps_top_slow.lib &: $(1)/6_final.odb flow/views.tcl $(call partition_libs,slow)
	DESIGN=ndps_top OUT=$(1) CORNER=slow $(OPENROAD) -log $(1)/logs/views_slow.log flow/views.tcl

$(1)/ndps_top_fast.lib: $(1)/6_final.odb flow/views.tcl $(call partition_libs,fast)
	DESIGN=ndps_top OUT=$(1) CORNER=fast $(OPENROAD) -log $(1)/logs/views_fast.log flow/views.tcl

$(1)/ndps_top_typical.lib: $(1)/6_final.odb flow/views.tcl $(call partition_libs,typical)
	DESIGN=ndps_top OUT=$(1) CORNER=typical $(OPENROAD) -log $(1)/logs/views_typical.log flow/views.tcl
endef

$(eval $(call top_views,$(BUILD)/ndps_top))
