# SPARE BASE
# The spare base is ECO 1's function laid out anew at 0.9 GHz with spare
# cells for later metal-only changes. Its sources are a copy of the released
# ones with ECO 1's patches applied, then the patches of this folder, so that
# nothing of the spare base reaches a released level.
SPARE_SRC     := $(BUILD)/spare/src
SPARE_PATCHES := $(sort $(wildcard spare/*.patch))

.PHONY: spare-sources
spare-sources: $(SPARE_SRC)/applied

$(BUILD)/spare/keys/sources.key: FORCE
	@$(STAGE) $@ $(ECO1_PATCHES) $(SPARE_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name "*.pyc" | sort)

$(SPARE_SRC)/applied: $(BUILD)/spare/keys/sources.key
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)/tests
	cp -r rtl tb model $(SPARE_SRC)/
	cp -r tests/cases tests/checks tests/unit $(SPARE_SRC)/tests/
	for patch in $(ECO1_PATCHES) $(SPARE_PATCHES); do \
		patch -d $(SPARE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

ifeq ($(SPARE),1)

# SYNTHESIS
$(TILE_KEYS)/synth.key: $(SPARE_SRC)/applied
$(ENGINE_KEYS)/synth.key: $(SPARE_SRC)/applied

# FLOORPLAN
# The spare base keeps the derivative's floorplans, as the speed grade does:
# the tile's plan is the derivative's own, copied, the engine's is derived
# from it under the derivative's settings, and every engine pin is placed
# where the derivative's routed engine has it, so that the engine's abstract
# stays as the SoC has it.
DERIVATIVE_TILE_PLAN  := $(BUILD)/mve_tile_l4/floorplan
DERIVATIVE_ENGINE_DEF := $(BUILD)/mve_engine_l4/results/asap7/mve_engine_l4/eco/6_final.def
TILE_PLAN_INPUTS      := $(addprefix $(DERIVATIVE_TILE_PLAN)/,floorplan.json floorplan.mk floorplan.tcl)
ENGINE_PLAN_INPUTS    := $(DERIVATIVE_ENGINE_DEF) flow/reference_pins.py
PLAN_ENGINE           := mve_engine_l4

$(TILE_PLAN_INPUTS):
	$(MAKE) --no-print-directory LANES=4 SPARE= tile-floorplan

tile_plan = rm -rf $(BUILD)/$(TILE)/floorplan && cp -r $(DERIVATIVE_TILE_PLAN) $(BUILD)/$(TILE)/floorplan && \
	$(PYTHON) flow/spare_plan.py $(TILE_TOP) --settings flow/floorplan.toml \
		--floorplan $(BUILD)/$(TILE)/floorplan/floorplan.json --out $(BUILD)/$(TILE)/floorplan/spares.tcl

engine_plan = $(PYTHON) flow/floorplan.py $(PLAN_ENGINE) --settings flow/floorplan.toml \
	--tile-floorplan $(BUILD)/$(TILE)/floorplan/floorplan.json --out $(BUILD)/$(ENGINE)/floorplan && \
	$(PYTHON) flow/reference_pins.py --def $(DERIVATIVE_ENGINE_DEF) --out $(BUILD)/$(ENGINE)/floorplan/pins.tcl && \
	$(PYTHON) flow/spare_plan.py $(ENGINE_TOP) --settings flow/floorplan.toml \
		--floorplan $(BUILD)/$(ENGINE)/floorplan/floorplan.json --out $(BUILD)/$(ENGINE)/floorplan/spares.tcl

$(DERIVATIVE_ENGINE_DEF):
	$(MAKE) --no-print-directory LANES=4 SPARE= engine-eco

# SPARE CELLS
# The revision cells are kept from the netlist's first read on, so that the
# tie repair passes them by, and fixed once the taps stand. The spare clusters go in
# after global placement, before the scan chains are stitched, at the places
# that the floorplan settings name. Each stage's key holds the scripts.
SPARE_SCRIPTS := flow/spare_plan.py flow/revision_cells.tcl flow/spare_cells.tcl flow/revision_place.tcl
TILE_PLAN_INPUTS    += $(SPARE_SCRIPTS)
ENGINE_PLAN_INPUTS  += $(SPARE_SCRIPTS)
TILE_PLACE_INPUTS   := $(BUILD)/$(TILE)/floorplan/spares.tcl $(SPARE_SCRIPTS)
ENGINE_PLACE_INPUTS := $(BUILD)/$(ENGINE)/floorplan/pins.tcl $(BUILD)/$(ENGINE)/floorplan/spares.tcl $(SPARE_SCRIPTS)

# The revision cells are the tile's alone.
spare_settings = SPARE_RECORD=$(CURDIR)/$(BUILD)/$(1)/spares.json \
	POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/spare_cells.tcl SPARE_PLACE_TCL=$(CURDIR)/flow/$(call top_of,$(1))/place.tcl
revision_settings = PRE_FLOORPLAN_TCL=$(CURDIR)/flow/revision_cells.tcl \
	POST_TAPCELL_TCL=$(CURDIR)/flow/revision_place.tcl
flow_settings = $(call spare_settings,$(1)) $(if $(filter $(ENGINE),$(1)),PRE_IO_PLACEMENT_TCL=$(CURDIR)/$(BUILD)/$(ENGINE)/floorplan/pins.tcl,$(revision_settings))

# ENGINE ECO
# The engine's hold ECO under the shift constraints alone put five hold
# buffers on res_ready's paths to the collector's port stage, which then
# missed functional setup by 24 ps (run 038). As in the speed grade, the
# spare engine repairs shift-mode hold and functional setup together, in both
# modes at once.
ENGINE_ECO_SCRIPT := flow/eco_modes.tcl
ENGINE_ECO_ARGS   := ECO_SETUP_MARGIN=10

endif

# CHECKSUMS OF THE SPARE BASE
# ECO 2 starts from the spare tile's final, filled database, so the rebuild
# must equal the layout that the spare base's sign-off run judged. The list
# is written from that run's build by make spare-checksums-write, and ECO 2's
# sign-off compares the rebuild with it before the ECO stage runs.
SPARE_CHECKSUMS := runs/spare_checksums.sha256
SPARE_LEVELS    := mve_tile_l4_spare mve_engine_l4_spare
SPARE_FILES     := $(foreach level,$(SPARE_LEVELS),$(foreach kind,v def spef,$(BUILD)/$(level)/results/asap7/$(level)/eco/6_final.$(kind)))

.PHONY: spare-checksums spare-checksums-write spare-checksums-fault
spare-checksums:
	@sha256sum --check --strict $(SPARE_CHECKSUMS) \
		&& echo "spare checksums: PASS ($(words $(SPARE_FILES)) files)" \
		|| { echo "spare checksums: FAIL"; exit 1; }

spare-checksums-write:
	{ echo "# Written by make spare-checksums-write: the layouts of the spare base at their last whole sign-off run."; \
	  sha256sum $(SPARE_FILES); } > $(SPARE_CHECKSUMS)

# A list with one checksum changed must fail.
spare-checksums-fault:
	mkdir -p $(BUILD)/spare_checksums
	awk '!done && /^[0-9a-f]/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' \
		$(SPARE_CHECKSUMS) > $(BUILD)/spare_checksums/changed.sha256
	! $(MAKE) --no-print-directory spare-checksums SPARE_CHECKSUMS=$(BUILD)/spare_checksums/changed.sha256
	@echo "spare checksums: failed as it should, on a changed checksum"

# SPARE CHECKS OF THE SIGNED LAYOUTS
# make signoff holds the final, filled databases of both levels to the spare
# rule, with the check's faults planted in the tile's.
.PHONY: spare-checks
spare-checks:
	status=0; \
	$(MAKE) --no-print-directory check-spares SPARE_CHECK_DEF=$(TILE_ECO)/6_final.def || status=1; \
	$(MAKE) --no-print-directory check-spares-engine SPARE_CHECK_ENGINE_DEF=$(ENGINE_ECO)/6_final.def \
		SPARE_CHECK_ENGINE_LEFS="$(CELL_LEFS) $(TILE_HANDOFF)/$(TILE_TOP).lef" || status=1; \
	$(MAKE) --no-print-directory check-spares-faults SPARE_CHECK_DEF=$(TILE_ECO)/6_final.def || status=1; \
	exit $$status

# COST
# Cells, area, leakage at TT and clock load of the spares of both levels,
# from their records, final DEFs, the LEF and the typical Liberty.
SPARE_COST_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_,SIMPLE_RVT_TT_nldm_211120.lib.gz AO_RVT_TT_nldm_211120.lib.gz \
	OA_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz SEQ_RVT_TT_nldm_220123.lib)

.PHONY: spare-cost
spare-cost:
	$(PYTHON) flow/spare_cost.py --lef $(CELL_LEFS) --liberty $(SPARE_COST_LIBS) \
		--record $(foreach level,$(SPARE_LEVELS),$(level)=$(BUILD)/$(level)/spares.json) \
		--def $(foreach level,$(SPARE_LEVELS),$(level)=$(BUILD)/$(level)/results/asap7/$(level)/eco/6_final.def)

# PICTURES
# The spare tile with every spare cell marked, drawn from its GDS by the open
# layout tool as ECO 1's picture is.
.PHONY: spare-picture
spare-picture: $(TILE_ECO)/6_final.gds
	mkdir -p $(BUILD)/$(TILE)/picture
	$(PYTHON) flow/added_cells.py --spares $(BUILD)/$(TILE)/spares.json $(TILE_ECO)/6_final.def > $(BUILD)/$(TILE)/picture/spares.txt
	klayout -zz -r flow/eco_picture.py -rd gds=$(TILE_ECO)/6_final.gds -rd added=$(BUILD)/$(TILE)/picture/spares.txt \
		-rd picture=doc/images/$(TILE)_spares.png -rd width=560
