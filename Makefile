BUILD     := build
NUM_CORES ?= 4
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# CONFIGURATION
# LANES selects the configuration: release 1.0 at 3 lanes, or the derivative
# at 4. Both build the same modules, mve_tile and mve_engine, as levels of
# their own names, each in a build folder of its own.
LANES ?= 3
ifeq ($(LANES),3)
LEVEL_SUFFIX :=
else ifeq ($(LANES),4)
LEVEL_SUFFIX := _l4
else
$(error LANES is 3 (release 1.0) or 4 (the derivative), not $(LANES))
endif

# ECO=1 selects the levels of ECO 1, a change to the derivative's routed
# layouts, built from the patched copy of the sources (eco/eco.mk). ECO=2
# selects those of ECO 2, a metal-only change to the spare base's routed
# tile (eco/eco2/eco2.mk).
ECO ?=
ifeq ($(ECO),1)
ifneq ($(LANES),4)
$(error ECO 1 is a change to the derivative, so it takes LANES=4)
endif
LEVEL_SUFFIX := _l4_eco1
else ifeq ($(ECO),2)
ifneq ($(LANES),4)
$(error ECO 2 is a change to the spare base of the derivative, so it takes LANES=4)
endif
LEVEL_SUFFIX := _l4_eco2
else ifneq ($(ECO),)
$(error ECO is 1 (ECO 1), 2 (ECO 2) or empty, not $(ECO))
endif

# GRADE=1ghz selects the levels of the speed grade of 1.0 GHz, a new layout
# of ECO 1's function from synthesis on, built from a patched copy of its own
# (speed_grade/speed_grade.mk).
GRADE ?=
ifeq ($(GRADE),1ghz)
ifneq ($(LANES)$(ECO),4)
$(error the speed grade is built from the derivative with ECO 1's patches, so it takes LANES=4 and no ECO)
endif
LEVEL_SUFFIX := _l4_1ghz
else ifneq ($(GRADE),)
$(error GRADE is 1ghz or empty, not $(GRADE))
endif

# SPARE=1 selects the levels of the spare base, ECO 1's function laid out
# anew with spare cells, built from a patched copy of its own
# (spare/spare.mk).
SPARE ?=
ifeq ($(SPARE),1)
ifneq ($(LANES)$(ECO)$(GRADE),4)
$(error the spare base is built from the derivative with ECO 1's patches, so it takes LANES=4, no ECO and no GRADE)
endif
LEVEL_SUFFIX := _l4_spare
else ifneq ($(SPARE),)
$(error SPARE is 1 or empty, not $(SPARE))
endif

TILE_TOP   := mve_tile
ENGINE_TOP := mve_engine
TILE       := $(TILE_TOP)$(LEVEL_SUFFIX)
ENGINE     := $(ENGINE_TOP)$(LEVEL_SUFFIX)
top_of      = $(if $(filter $(TILE),$(1)),$(TILE_TOP),$(ENGINE_TOP))

include tools/tools.mk
include tools/eco.mk
include tests/verification.mk

# RTL AND CONSTRAINTS
# The design descriptions list each level's sources and flow constraints.
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json)
TILE_RTL     := $(call design_list,$(TILE),["files"])
ENGINE_RTL   := $(call design_list,$(ENGINE),["files"])
TILE_SDC     := $(call design_list,$(TILE),["flow"]["sdc"])
ENGINE_SDC   := $(call design_list,$(ENGINE),["flow"]["sdc"])
SDC_READ_DIR ?= /opt/signoff

# LIBRARIES
# Synthesis and placement time at SS. RVT comes first and LVT second, and
# the flops stay RVT.
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR    := $(PLATFORM_DIR)/lef
SS_LIBS     = $(foreach vt,RVT LVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_256x32.lib

# Timing after the layout reads every threshold that the layout may use.
TIMING_VTS     = RVT LVT
TIMING_SS_LIBS = $(foreach vt,$(TIMING_VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram7_256x32.lef

# DFFHQx4 and DFFLQx4 have no scan twin, DFFASRHQN no scan flop at all.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *_ASAP7_75t_SL \
	DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
FLOW_DONT_USE  := $(SYNTH_DONT_USE) ICG*

# A level may take other cells and flow settings than these
# (speed_grade/speed_grade.mk).
flow_dont_use = $(FLOW_DONT_USE)
flow_settings =
flow_key_text = --text "$(call flow_dont_use,$(1))" $(if $(call flow_settings,$(1)),--text '$(call flow_settings,$(1))')

# LAYOUT FLOW
# Each level runs the stock flow from the gate netlist, one stage at a time,
# through its do- targets, which redo nothing but the stage named. The
# netlist goes into the results folder as the flow's own synthesis result.
# A stage's key file changes only with the content of its inputs, so make
# redoes exactly the stages whose inputs changed, and each stage restarts
# from the saved database of the one before.
STAGE   = $(PYTHON) flow/stage.py
results = $(BUILD)/$(1)/results/asap7/$(1)/base
keys    = $(BUILD)/$(1)/keys
flow    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(call top_of,$(1))/config.mk DESIGN_NICKNAME=$(1) WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
	FLOW_DIR=$(CURDIR)/flow FLOORPLAN_DIR=$(CURDIR)/$(BUILD)/$(1)/floorplan \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(1)/synth/$(1).v SDC_FILE=$(CURDIR)/$(BUILD)/$(1)/synth/$(1).sdc \
	LAYOUT_SDC=$(CURDIR)/$(BUILD)/$(1)/synth/$(1).sdc \
	TILE_VIEWS=$(CURDIR)/$(or $(2),$(TILE_VIEWS)) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(call flow_dont_use,$(1))" $(call flow_settings,$(1)) $(FLOW_TOOL_ARGS)

# TILE VIEWS
# The abstract and one timing view a corner, each in a session of its own,
# from the placed database (for the engine's synthesis and placement) or the
# routed one (for its clock tree onward and the hand-off).
tile_views = mkdir -p $(1) && \
	grep -v set_driving_cell $(BUILD)/$(TILE)/synth/$(TILE).sdc > $(1)/views.sdc && \
	for corner in $(VIEW_CORNERS); do \
		$(call flow,$(TILE)) run RUN_SCRIPT=$(CURDIR)/flow/timing_view.tcl RUN_LOG_NAME_STEM=$(2)_view_$$corner \
			CORNERS=$$corner VIEW_DIR=$(CURDIR)/$(1) VIEW_SOURCE=$(2) FLOW_VARIANT=$(3) || exit 1; \
	done && \
	$(PYTHON) flow/abstract.py --def $(BUILD)/$(TILE)/results/asap7/$(TILE)/$(3)/$(2).def \
		--floorplan $(BUILD)/$(TILE)/floorplan/floorplan.json --settings flow/floorplan.toml --out $(1)/$(TILE_TOP).lef

# CHECKS AND PICTURES
# The floorplan check holds a placed level to its plan. Pictures are drawn
# from the DEF by the open layout tool, which cannot read the router's
# databases.
check = $(PYTHON) flow/check_floorplan.py $(1) --def $(call results,$(1))/3_place.def \
	--floorplan $(BUILD)/$(1)/floorplan/floorplan.json --tile-floorplan $(BUILD)/$(TILE)/floorplan/floorplan.json \
	--settings flow/floorplan.toml --config flow/$(call top_of,$(1))/config.mk --lef $(CELL_LEFS) $(2)
picture = env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(2)" \
	PICTURE_DEF=$(call results,$(1))/3_place.def PICTURE=$(3) PICTURE_WIDTH=$(4) \
	openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
routed_picture = env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(2)" \
	PICTURE_DEF=$(BUILD)/$(1)/results/asap7/$(1)/$(or $(5),base)/6_final.def PICTURE=$(3) PICTURE_WIDTH=$(4) PICTURE_WIRES=1 \
	openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/routed_picture.log 2>&1

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# CONTINUOUS INTEGRATION
# The main partition through placement, held to its floorplan.
.PHONY: flow-ci
flow-ci: tile-check

# TILE
TILE_VIEWS := $(BUILD)/$(TILE)/abstract
TILE_HANDOFF := $(BUILD)/$(TILE)/views
TILE_ECO   := $(BUILD)/$(TILE)/results/asap7/$(TILE)/eco
TILE_OUT   := $(call results,$(TILE))
TILE_KEYS  := $(call keys,$(TILE))
TILE_BACK_END := flow/$(TILE_TOP)/back_end.mk flow/clock_tree.tcl flow/clock_tree_repair.tcl
TILE_ECO_SDC  := flow/$(TILE_TOP)/shift_skew.sdc
TILE_HOOKS := $(filter-out $(TILE_BACK_END) $(TILE_ECO_SDC) flow/$(TILE_TOP)/scan_out_budget.sdc,$(wildcard flow/$(TILE_TOP)/*)) flow/platform.mk flow/tapcell.tcl
VIEW_CORNERS := slow typical fast

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-gds tile-eco tile-abstract tile-views \
	tile-check tile-picture tile-routed-picture tile
tile-synth: $(BUILD)/$(TILE)/synth/$(TILE).v
tile-floorplan: $(TILE_OUT)/2_floorplan.odb
tile-place: $(TILE_OUT)/3_place.def
tile-cts: $(TILE_OUT)/4_cts.odb
tile-grt: $(TILE_OUT)/5_1_grt.odb
tile-route: $(TILE_OUT)/5_route.odb
tile-final: $(TILE_OUT)/6_final.odb
tile-gds: $(TILE_OUT)/6_final.gds
tile-eco: $(TILE_ECO)/6_final.gds
tile-abstract: $(TILE_VIEWS)/$(TILE_TOP).lef
tile-views: $(TILE_HANDOFF)/$(TILE_TOP).lef $(TILE_HANDOFF)/$(TILE_TOP).gds
tile: tile-place tile-abstract tile-check tile-views

tile-check: tile-place tile-abstract
	$(call check,$(TILE),$(MACRO_LEFS)) --abstract $(TILE_VIEWS)/$(TILE_TOP).lef

tile-picture: tile-place
	$(call picture,$(TILE),$(MACRO_LEFS),doc/images/$(TILE)_placed.png,560)

tile-routed-picture: tile-eco
	$(call routed_picture,$(TILE),$(MACRO_LEFS),doc/images/$(TILE)_routed.png,560,eco)

$(TILE_KEYS)/synth.key: FORCE
	@$(STAGE) $@ --text "$(SS_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE)" $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk

$(BUILD)/$(TILE)/synth/$(TILE).v: $(TILE_KEYS)/synth.key
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(SS_LIBS) $(MACRO_LIBS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(SYNTH_DONT_USE),,rst_n ring_rst_n,$(TILE_TOP))

# The layout's constraints are the functional ones with scan_en timed. The
# derivative's tile also times its scan outputs for the taller engine.
TILE_LAYOUT_SDC := $(TILE_SDC) flow/shift_hold.sdc $(if $(filter 4,$(LANES)),flow/$(TILE_TOP)/scan_out_budget.sdc)

$(BUILD)/$(TILE)/synth/$(TILE).sdc: $(TILE_LAYOUT_SDC)
	mkdir -p $(@D)
	cat $^ > $@

$(TILE_KEYS)/floorplan.key: $(BUILD)/$(TILE)/synth/$(TILE).v $(BUILD)/$(TILE)/synth/$(TILE).sdc FORCE
	@$(STAGE) $@ $(call flow_key_text,$(TILE)) $< $(BUILD)/$(TILE)/synth/$(TILE).sdc \
		flow/floorplan.py flow/floorplan.toml flow/scan_swap.tcl tools/check_flow_log.sh $(TILE_HOOKS) $(TILE_PLAN_INPUTS)

tile_plan = $(PYTHON) flow/floorplan.py $(TILE) --settings flow/floorplan.toml \
	--netlist $(BUILD)/$(TILE)/synth/$(TILE).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	--out $(BUILD)/$(TILE)/floorplan

$(TILE_OUT)/2_floorplan.odb: $(TILE_KEYS)/floorplan.key
	$(tile_plan)
	mkdir -p $(TILE_OUT)
	cp $(BUILD)/$(TILE)/synth/$(TILE).v $(TILE_OUT)/1_2_yosys.v
	cp $(BUILD)/$(TILE)/synth/$(TILE).sdc $(TILE_OUT)/1_2_yosys.sdc
	$(call flow,$(TILE)) do-1_synth
	tools/check_flow_log.sh $(BUILD)/$(TILE)/logs/asap7/$(TILE)/base/1_synth.log
	$(call flow,$(TILE)) do-floorplan

$(TILE_KEYS)/place.key: $(TILE_OUT)/2_floorplan.odb FORCE
	@$(STAGE) $@ $(call flow_key_text,$(TILE)) $< flow/scan_stitch.tcl flow/place_repair.tcl $(TILE_HOOKS) $(TILE_PLACE_INPUTS)

$(TILE_OUT)/3_place.odb: $(TILE_KEYS)/place.key
	$(call flow,$(TILE)) do-place

$(TILE_OUT)/3_place.def: $(TILE_OUT)/3_place.odb flow/report_placed.tcl
	$(call flow,$(TILE)) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed

$(TILE_KEYS)/cts.key: $(TILE_OUT)/3_place.odb FORCE
	@$(STAGE) $@ $< $(BUILD)/$(TILE)/synth/$(TILE).sdc $(TILE_BACK_END)

$(TILE_OUT)/4_cts.odb: $(TILE_KEYS)/cts.key
	$(call flow,$(TILE)) do-cts

$(TILE_KEYS)/grt.key: $(TILE_OUT)/4_cts.odb FORCE
	@$(STAGE) $@ $< $(TILE_BACK_END)

$(TILE_OUT)/5_1_grt.odb: $(TILE_KEYS)/grt.key
	$(call flow,$(TILE)) do-5_1_grt

$(TILE_KEYS)/route.key: $(TILE_OUT)/5_1_grt.odb FORCE
	@$(STAGE) $@ $< $(TILE_BACK_END)

$(TILE_OUT)/5_route.odb: $(TILE_KEYS)/route.key
	$(call flow,$(TILE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_KEYS)/final.key: $(TILE_OUT)/5_route.odb FORCE
	@$(STAGE) $@ $< $(TILE_BACK_END)

$(TILE_OUT)/6_final.odb: $(TILE_KEYS)/final.key
	$(call flow,$(TILE)) do-finish

$(TILE_OUT)/6_final.gds: $(TILE_OUT)/6_final.odb
	$(call flow,$(TILE)) do-gds

$(TILE_KEYS)/abstract.key: $(TILE_OUT)/3_place.def FORCE
	@$(STAGE) $@ --text "$(VIEW_CORNERS)" $< flow/abstract.py flow/timing_view.tcl flow/floorplan.toml

$(TILE_VIEWS)/$(TILE_TOP).lef: $(TILE_KEYS)/abstract.key
	$(call tile_views,$(TILE_VIEWS),3_place,base)

# ECO
# The routed tile was repaired under the functional constraints. Its
# remaining shift-mode hold misses are repaired on the routed database as a
# variant of its own, from which the hand-off views are written.
TILE_ECO := $(BUILD)/$(TILE)/results/asap7/$(TILE)/eco

TILE_ECO_MARGIN := 3

# The ECO levels take their routed database from the ECO stage instead.
ifeq ($(ECO),)
$(TILE_KEYS)/eco.key: $(TILE_OUT)/6_final.odb FORCE
	@$(STAGE) $@ --text "$(TILE_ECO_MARGIN)" $< $(TILE_OUT)/6_final.spef constraints/$(TILE_TOP)_shift.sdc \
		$(TILE_ECO_SDC) flow/eco_hold.tcl $(TILE_BACK_END)

$(TILE_ECO)/6_1_fill.odb: $(TILE_KEYS)/eco.key
	$(call flow,$(TILE)) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=7_eco_hold \
		ECO_SDC=$(CURDIR)/constraints/$(TILE_TOP)_shift.sdc ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" ECO_EXTRA_SDC=$(CURDIR)/$(TILE_ECO_SDC) \
		ECO_HOLD_MARGIN=$(TILE_ECO_MARGIN) ECO_RESULTS=$(CURDIR)/$(TILE_ECO)
endif

$(TILE_ECO)/6_final.odb: $(TILE_ECO)/6_1_fill.odb
	$(call flow,$(TILE)) FLOW_VARIANT=eco do-6_report
	cp $(TILE_ECO)/6_1_fill.sdc $(TILE_ECO)/6_final.sdc

$(TILE_ECO)/6_final.gds: $(TILE_ECO)/6_final.odb flow/unique_vias.py
	$(call flow,$(TILE)) FLOW_VARIANT=eco do-gds
	klayout -b -r flow/unique_vias.py -rd gds=$@

$(TILE_KEYS)/views.key: $(TILE_ECO)/6_final.odb FORCE
	@$(STAGE) $@ --text "$(VIEW_CORNERS)" $< $(TILE_ECO)/6_final.def $(TILE_ECO)/6_final.spef \
		flow/abstract.py flow/timing_view.tcl flow/floorplan.toml

$(TILE_HANDOFF)/$(TILE_TOP).lef: $(TILE_KEYS)/views.key
	$(call tile_views,$(TILE_HANDOFF),6_final,eco)
	cp $(TILE_ECO)/6_final.v $(TILE_HANDOFF)/$(TILE_TOP).v
	cp $(TILE_ECO)/6_final.spef $(TILE_HANDOFF)/$(TILE_TOP).spef
	cp $(TILE_ECO)/6_final.sdc $(TILE_HANDOFF)/$(TILE_TOP).sdc

$(TILE_HANDOFF)/$(TILE_TOP).gds: $(TILE_ECO)/6_final.gds
	mkdir -p $(TILE_HANDOFF)
	cp $< $@

# ENGINE
# The engine is built on the placed tile's abstract and timing views.
ENGINE_OUT   := $(call results,$(ENGINE))
ENGINE_ECO   := $(BUILD)/$(ENGINE)/results/asap7/$(ENGINE)/eco
ENGINE_KEYS  := $(call keys,$(ENGINE))
ENGINE_BACK_END := flow/$(ENGINE_TOP)/back_end.mk flow/$(ENGINE_TOP)/final_report.tcl flow/clock_tree.tcl flow/clock_tree_repair.tcl
ENGINE_HOOKS := $(filter-out $(ENGINE_BACK_END) flow/$(ENGINE_TOP)/port_reference.sdc,$(wildcard flow/$(ENGINE_TOP)/*)) flow/platform.mk flow/tapcell.tcl
TILE_HANDOFF_FILES := $(TILE_HANDOFF)/$(TILE_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TILE_HANDOFF)/$(TILE_TOP)_$(corner).lib) \
	$(TILE_HANDOFF)/$(TILE_TOP).gds
TILE_VIEW_FILES := $(TILE_VIEWS)/$(TILE_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TILE_VIEWS)/$(TILE_TOP)_$(corner).lib)

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-final engine-gds engine-eco \
	engine-check engine-picture engine-routed-picture engine
engine-synth: $(BUILD)/$(ENGINE)/synth/$(ENGINE).v
engine-floorplan: $(ENGINE_OUT)/2_floorplan.odb
engine-place: $(ENGINE_OUT)/3_place.def
engine-cts: $(ENGINE_OUT)/4_cts.odb
engine-grt: $(ENGINE_OUT)/5_1_grt.odb
engine-route: $(ENGINE_OUT)/5_route.odb
engine-final: $(ENGINE_OUT)/6_final.odb
engine-gds: $(ENGINE_OUT)/6_final.gds
engine-eco: $(ENGINE_ECO)/6_final.gds
engine: engine-place engine-check engine-eco

engine-check: engine-place
	$(call check,$(ENGINE),$(TILE_VIEWS)/$(TILE_TOP).lef)

engine-picture: engine-place
	$(call picture,$(ENGINE),$(TILE_VIEWS)/$(TILE_TOP).lef,doc/images/$(ENGINE)_placed.png,1300)

engine-routed-picture: engine-eco
	$(call routed_picture,$(ENGINE),$(TILE_HANDOFF)/$(TILE_TOP).lef,doc/images/$(ENGINE)_routed.png,700,eco)

$(ENGINE_KEYS)/synth.key: $(TILE_VIEWS)/$(TILE_TOP).lef FORCE
	@$(STAGE) $@ --text "$(SS_LIBS) $(SYNTH_DONT_USE)" $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl tools/tools.mk \
		$(TILE_VIEWS)/$(TILE_TOP)_slow.lib

$(BUILD)/$(ENGINE)/synth/$(ENGINE).v: $(ENGINE_KEYS)/synth.key
	$(call synthesize,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(SS_LIBS) $(TILE_VIEWS)/$(TILE_TOP)_slow.lib,$(TECH_LEF) $(CELL_LEFS) $(TILE_VIEWS)/$(TILE_TOP).lef,$(SYNTH_DONT_USE),$(TILE_TOP),,$(ENGINE_TOP))

$(BUILD)/$(ENGINE)/synth/$(ENGINE).sdc: $(ENGINE_SDC) flow/shift_hold.sdc flow/$(ENGINE_TOP)/reset_hold.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(ENGINE_KEYS)/floorplan.key: $(BUILD)/$(ENGINE)/synth/$(ENGINE).v $(BUILD)/$(ENGINE)/synth/$(ENGINE).sdc FORCE
	@$(STAGE) $@ $(call flow_key_text,$(ENGINE)) $< $(BUILD)/$(ENGINE)/synth/$(ENGINE).sdc $(TILE_VIEW_FILES) \
		$(BUILD)/$(TILE)/floorplan/floorplan.json flow/floorplan.py flow/floorplan.toml flow/scan_swap.tcl \
		tools/check_flow_log.sh $(ENGINE_HOOKS) $(ENGINE_PLAN_INPUTS)

engine_plan = $(PYTHON) flow/floorplan.py $(ENGINE) --settings flow/floorplan.toml \
	--tile-floorplan $(BUILD)/$(TILE)/floorplan/floorplan.json --out $(BUILD)/$(ENGINE)/floorplan

$(ENGINE_OUT)/2_floorplan.odb: $(ENGINE_KEYS)/floorplan.key
	$(engine_plan)
	mkdir -p $(ENGINE_OUT)
	cp $(BUILD)/$(ENGINE)/synth/$(ENGINE).v $(ENGINE_OUT)/1_2_yosys.v
	cp $(BUILD)/$(ENGINE)/synth/$(ENGINE).sdc $(ENGINE_OUT)/1_2_yosys.sdc
	$(call flow,$(ENGINE)) do-1_synth
	tools/check_flow_log.sh $(BUILD)/$(ENGINE)/logs/asap7/$(ENGINE)/base/1_synth.log
	$(call flow,$(ENGINE)) do-floorplan

$(ENGINE_KEYS)/place.key: $(ENGINE_OUT)/2_floorplan.odb FORCE
	@$(STAGE) $@ $(call flow_key_text,$(ENGINE)) $< flow/scan_stitch.tcl flow/place_repair.tcl $(ENGINE_HOOKS) $(ENGINE_PLACE_INPUTS)

$(ENGINE_OUT)/3_place.odb: $(ENGINE_KEYS)/place.key
	$(call flow,$(ENGINE)) do-place

$(ENGINE_OUT)/3_place.def: $(ENGINE_OUT)/3_place.odb flow/report_placed.tcl
	$(call flow,$(ENGINE)) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed

# From the clock tree on, the engine reads the routed tile's views.
$(ENGINE_KEYS)/cts.key: $(ENGINE_OUT)/3_place.odb $(TILE_HANDOFF_FILES) FORCE
	@$(STAGE) $@ $< $(BUILD)/$(ENGINE)/synth/$(ENGINE).sdc $(TILE_HANDOFF_FILES) $(ENGINE_BACK_END)

$(ENGINE_OUT)/4_cts.odb: $(ENGINE_KEYS)/cts.key
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) do-cts

$(ENGINE_KEYS)/grt.key: $(ENGINE_OUT)/4_cts.odb FORCE
	@$(STAGE) $@ $< $(ENGINE_BACK_END)

$(ENGINE_OUT)/5_1_grt.odb: $(ENGINE_KEYS)/grt.key
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) do-5_1_grt

$(ENGINE_KEYS)/route.key: $(ENGINE_OUT)/5_1_grt.odb FORCE
	@$(STAGE) $@ $< $(ENGINE_BACK_END)

$(ENGINE_OUT)/5_route.odb: $(ENGINE_KEYS)/route.key
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ENGINE_KEYS)/final.key: $(ENGINE_OUT)/5_route.odb FORCE
	@$(STAGE) $@ $< $(ENGINE_BACK_END)

$(ENGINE_OUT)/6_final.odb: $(ENGINE_KEYS)/final.key
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) do-finish

$(ENGINE_OUT)/6_final.gds: $(ENGINE_OUT)/6_final.odb $(TILE_HANDOFF)/$(TILE_TOP).gds
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) do-gds

# The engine's shift-mode hold misses at its own crossings are repaired the
# same way as the tile's.
# Sign-off read the engine's worst shift-mode hold path 4.6 ps worse than
# the ECO's own extraction did, and flat timing, whose port budgets count
# from the mean clock of both levels, reads the ring inputs up to 11 ps
# worse again, so the engine's ECO keeps 20 ps in hand.
ENGINE_ECO_MARGIN := 20

ENGINE_ECO_SDC := flow/$(ENGINE_TOP)/port_reference.sdc

# A level may repair in another script, with settings of its own. The
# derivative's engine repairs both modes together, as the spare base's and
# the grade's do, since its shift-only hold repair put hold buffers on
# res_ready and missed functional setup at the collector by 12 ps.
ifeq ($(LEVEL_SUFFIX),_l4)
ENGINE_ECO_SCRIPT := flow/eco_modes.tcl
ENGINE_ECO_ARGS   := ECO_SETUP_MARGIN=10
endif
ENGINE_ECO_SCRIPT ?= flow/eco_hold.tcl
ENGINE_ECO_ARGS   ?=

ifeq ($(ECO),)
$(ENGINE_KEYS)/eco.key: $(ENGINE_OUT)/6_final.odb FORCE
	@$(STAGE) $@ --text "$(ENGINE_ECO_MARGIN)" $(if $(ENGINE_ECO_ARGS),--text '$(ENGINE_ECO_ARGS)') $< $(ENGINE_OUT)/6_final.spef \
		constraints/$(ENGINE_TOP)_shift.sdc $(ENGINE_ECO_SDC) $(ENGINE_ECO_SCRIPT) $(ENGINE_BACK_END)

$(ENGINE_ECO)/6_1_fill.odb: $(ENGINE_KEYS)/eco.key
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) run RUN_SCRIPT=$(CURDIR)/$(ENGINE_ECO_SCRIPT) RUN_LOG_NAME_STEM=7_eco_hold $(ENGINE_ECO_ARGS) \
		ECO_SDC=$(CURDIR)/constraints/$(ENGINE_TOP)_shift.sdc ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" ECO_HOLD_MARGIN=$(ENGINE_ECO_MARGIN) \
		ECO_EXTRA_SDC=$(CURDIR)/$(ENGINE_ECO_SDC) ECO_RESULTS=$(CURDIR)/$(ENGINE_ECO)
endif

$(ENGINE_ECO)/6_final.odb: $(ENGINE_ECO)/6_1_fill.odb
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) FLOW_VARIANT=eco do-6_report
	cp $(ENGINE_ECO)/6_1_fill.sdc $(ENGINE_ECO)/6_final.sdc

$(ENGINE_ECO)/6_final.gds: $(ENGINE_ECO)/6_final.odb $(TILE_HANDOFF)/$(TILE_TOP).gds
	$(call flow,$(ENGINE),$(TILE_HANDOFF)) FLOW_VARIANT=eco do-gds

include tools/equivalence.mk
include flow/flat_timing.mk
include tests/checks/checks.mk
include flow/feed_points.mk
include flow/handoff.mk
include flow/drc_coverage.mk
include flow/integration_trial.mk
include flow/compare_views.mk
include eco/eco.mk
include speed_grade/speed_grade.mk
include spare/spare.mk
-include flow/spare_check.mk
-include eco/eco2/eco2.mk
-include flow/eco2.mk
include flow/estimates.mk
include flow/release_checksums.mk
