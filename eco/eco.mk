# ECO 1
# The patches of ECO 1 apply to a copy of the released sources under the
# build folder, from which the ECO levels are built and tested. The
# released sources stay as they are.
ECO1_SRC     := $(BUILD)/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED  := rtl tb model tests/cases tests/checks tests/unit

.PHONY: eco1-sources eco1-synth
eco1-sources: $(ECO1_SRC)/applied

eco1-synth:
	$(MAKE) --no-print-directory LANES=4 ECO=1 tile-synth

$(BUILD)/eco1/keys/sources.key: FORCE
	@$(STAGE) $@ $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name "*.pyc" | sort)

$(ECO1_SRC)/applied: $(BUILD)/eco1/keys/sources.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases tests/checks tests/unit $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

ifeq ($(ECO),1)

# START DATABASES
# Both ECO levels start from the derivative's routed databases after their
# hold ECOs, and keep its floorplans.
START_TILE_ECO   := $(BUILD)/mve_tile_l4/results/asap7/mve_tile_l4/eco
START_ENGINE_ECO := $(BUILD)/mve_engine_l4/results/asap7/mve_engine_l4/eco

$(START_TILE_ECO)/6_final.odb $(START_TILE_ECO)/6_final.def:
	$(MAKE) --no-print-directory LANES=4 ECO= tile-eco

$(START_ENGINE_ECO)/6_1_fill.odb:
	$(MAKE) --no-print-directory LANES=4 ECO= engine-eco

$(BUILD)/$(TILE)/floorplan/floorplan.json: $(START_TILE_ECO)/6_final.odb
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(BUILD)/mve_tile_l4/floorplan $(@D)

$(BUILD)/$(ENGINE)/floorplan/floorplan.json: $(START_ENGINE_ECO)/6_1_fill.odb
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(BUILD)/mve_engine_l4/floorplan $(@D)

# SYNTHESIS
# The patched tile is synthesized as the derivative was, by the Makefile's
# own rule. Its netlist is the reference of the ECO level.
$(TILE_KEYS)/synth.key: $(ECO1_SRC)/applied

# The tile's views are written under the layout's constraints, which no
# flow stage of the ECO level writes.
$(TILE_KEYS)/views.key: $(BUILD)/$(TILE)/synth/$(TILE).sdc

# The floorplan settings of the derivative's engine serve the ECO engine,
# whose floorplan it keeps.
PLAN_ENGINE := mve_engine_l4

# ENGINE
# The engine's netlist and layout do not change. Its routed database is
# taken as it is and reported and streamed again with the ECO tile's views.
$(ENGINE_ECO)/6_1_fill.odb: $(START_ENGINE_ECO)/6_1_fill.odb $(BUILD)/$(ENGINE)/floorplan/floorplan.json
	mkdir -p $(@D)
	cp $(START_ENGINE_ECO)/6_1_fill.odb $@
	cp $(START_ENGINE_ECO)/6_1_fill.sdc $(@D)/6_1_fill.sdc

-include flow/eco1.mk

endif
