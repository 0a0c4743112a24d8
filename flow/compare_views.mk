# TILE VIEWS OF AN ECO AGAINST THOSE OF ITS START
# A chip takes the ECO tile in place of the one it started from (ECO 1 the
# derivative's, ECO 2 the spare base's), so its abstract must keep every pin
# and obstruction of that tile's. The comparison fails on any change there,
# and lists the timing of each port group at every corner beside the
# start's. Like the integration trial it reads both tiles' views as they
# stand, which tile-views writes (with LANES=4 for the derivative's and
# LANES=4 SPARE=1 for the spare base's).
COMPARE_START     := $(if $(filter 2,$(ECO)),spare,derivative)
COMPARE_REFERENCE ?= $(BUILD)/mve_tile_l4$(if $(filter 2,$(ECO)),_spare)/views
COMPARE_LEF       ?= $(TILE_HANDOFF)/$(TILE_TOP).lef
COMPARE_DIR       ?= $(BUILD)/$(TILE)/compare
COMPARE_NAMES     := $(if $(filter 2,$(ECO)),--reference-name "Spare base" --name "ECO 2",--reference-name Derivative --name "ECO 1")

# $(call compare_views,LEF,TABLE)
compare_views = $(PYTHON) flow/compare_views.py --corners $(VIEW_CORNERS) \
	--reference-lef $(COMPARE_REFERENCE)/$(TILE_TOP).lef --lef $(1) \
	--reference-libs $(foreach corner,$(VIEW_CORNERS),$(COMPARE_REFERENCE)/$(TILE_TOP)_$(corner).lib) \
	--libs $(foreach corner,$(VIEW_CORNERS),$(TILE_HANDOFF)/$(TILE_TOP)_$(corner).lib) \
	$(COMPARE_NAMES) --out $(2)

.PHONY: compare-views compare-views-fault compare-handoff
compare-views:
	$(if $(filter 1 2,$(ECO)),,$(error compare-views compares an ECO tile with its start, so it takes LANES=4 ECO=1 or ECO=2))
	mkdir -p $(COMPARE_DIR)
	$(call compare_views,$(COMPARE_LEF),$(COMPARE_DIR)/views.rst)

# The record lists which hand-off files of both levels equal the start's,
# and fails on a missing one. The engine's netlist and SPEF equal the
# start's by design.
COMPARE_ENGINE_REFERENCE ?= $(BUILD)/mve_engine_l4$(if $(filter 2,$(ECO)),_spare)/views
COMPARE_TILE_FILES   := $(TILE_TOP).gds $(TILE_TOP).lef $(TILE_TOP).v $(TILE_TOP).spef $(TILE_TOP).sdc \
	$(foreach corner,$(VIEW_CORNERS),$(TILE_TOP)_$(corner).lib)
COMPARE_ENGINE_FILES := $(ENGINE_TOP).gds $(ENGINE_TOP).lef $(ENGINE_TOP).v $(ENGINE_TOP).spef $(TILE_TOP).v $(TILE_TOP).spef \
	$(ENGINE_TOP)_func.sdc $(ENGINE_TOP)_shift.sdc $(foreach corner,$(VIEW_CORNERS),$(ENGINE_TOP)_$(corner).lib)

# $(call compare_files,FOLDER,REFERENCE,FILES)
compare_files = for file in $(3); do \
		if test ! -s $(1)/$$file; then echo "missing $(1)/$$file"; \
		elif test ! -s $(2)/$$file; then echo "missing $(2)/$$file"; \
		elif cmp -s $(1)/$$file $(2)/$$file; then echo "equal   $(1)/$$file"; \
		else echo "differs $(1)/$$file"; fi; \
	done

compare-handoff:
	$(if $(filter 1 2,$(ECO)),,$(error compare-handoff takes LANES=4 ECO=1 or ECO=2))
	mkdir -p $(COMPARE_DIR)
	{ $(call compare_files,$(TILE_HANDOFF),$(COMPARE_REFERENCE),$(COMPARE_TILE_FILES)); \
	  $(call compare_files,$(HANDOFF),$(COMPARE_ENGINE_REFERENCE),$(COMPARE_ENGINE_FILES)); } > $(COMPARE_DIR)/files.txt
	cat $(COMPARE_DIR)/files.txt
	! grep -q '^missing' $(COMPARE_DIR)/files.txt

# The comparison must fail on a copy of the ECO tile's abstract with one
# pin moved by one M4 track.
COMPARE_FAULT_PIN ?= op_index[0]
COMPARE_FAULT_DIR ?= $(COMPARE_DIR)/fault

compare-views-fault:
	$(if $(filter 1 2,$(ECO)),,$(error compare-views-fault takes LANES=4 ECO=1 or ECO=2))
	rm -rf $(COMPARE_FAULT_DIR)
	mkdir -p $(COMPARE_FAULT_DIR)
	awk -v pin='$(COMPARE_FAULT_PIN)' '$$1 == "PIN" { inside = $$2 == pin } $$1 == "END" && $$2 == pin { inside = 0 } \
		inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); $$0 = "        " $$0 } \
		{ print }' $(COMPARE_LEF) > $(COMPARE_FAULT_DIR)/$(TILE_TOP).lef
	test "$$(diff $(COMPARE_LEF) $(COMPARE_FAULT_DIR)/$(TILE_TOP).lef | grep -c '^<')" = 1
	@if $(call compare_views,$(COMPARE_FAULT_DIR)/$(TILE_TOP).lef,$(COMPARE_FAULT_DIR)/views.rst) \
		> $(COMPARE_FAULT_DIR)/compare.log 2>&1; then \
		echo "compare_views: passed with pin $(COMPARE_FAULT_PIN) moved"; exit 1; \
	fi
	grep -F 'compare_views: FAIL Signal pin shapes and layers: pin $(COMPARE_FAULT_PIN) ' $(COMPARE_FAULT_DIR)/compare.log
	@echo "compare_views: failed as it should, on the moved pin"

# ENGINE VIEWS OF THE SPEED GRADE AND THE SPARE BASE AGAINST ECO 1'S
# A chip takes the grade's or the spare base's engine in place of ECO 1's
# with the same floorplan
# and package. Its abstract must keep every pin, the pin order, every
# obstruction and the M7 power columns of ECO 1's engine, and both levels
# must assume the same bump sites and IR feed points. The supply pins are
# compared too, so an M8 strap of the grade's denser mesh that reaches the
# abstract fails here. Both engines' port timing is listed side by side, by
# group in views.rst and for every port in ports.csv. Both sides are read
# as they stand, as handoff writes them (LANES=4 ECO=1 for ECO 1's).
ENGINE_COMPARE_REFERENCE ?= $(BUILD)/mve_engine_l4_eco1
ENGINE_COMPARE_LEF       ?= $(HANDOFF)/$(ENGINE_TOP).lef
ENGINE_COMPARE_DIR       ?= $(BUILD)/$(ENGINE)/compare
ENGINE_COMPARE_NAME      := $(if $(filter 1,$(SPARE)),spare base,1.0 GHz grade)
ENGINE_COMPARE_LEVEL     := $(filter 1ghz,$(GRADE))$(filter 1,$(SPARE))

# $(call compare_engine_views,LEF,FOLDER)
compare_engine_views = $(PYTHON) flow/compare_views.py --ports engine --corners $(VIEW_CORNERS) \
	--reference-lef $(ENGINE_COMPARE_REFERENCE)/views/$(ENGINE_TOP).lef --lef $(1) \
	--reference-libs $(foreach corner,$(VIEW_CORNERS),$(ENGINE_COMPARE_REFERENCE)/views/$(ENGINE_TOP)_$(corner).lib) \
	--libs $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(ENGINE_TOP)_$(corner).lib) \
	--settings flow/floorplan.toml --reference-plan $(ENGINE_COMPARE_REFERENCE)/floorplan/floorplan.json \
	--plan $(BUILD)/$(ENGINE)/floorplan/floorplan.json \
	--reference-config signoff/mve_engine_l4_eco1.toml --config signoff/$(ENGINE).toml \
	--reference-name "ECO 1" --name "$(ENGINE_COMPARE_NAME)" --out $(2)/views.rst --faults $(2)/faults.txt --ports-csv $(2)/ports.csv

.PHONY: compare-engine-views compare-engine-views-fault
compare-engine-views:
	$(if $(ENGINE_COMPARE_LEVEL),,$(error compare-engine-views compares the grade's or the spare base's engine with ECO 1's, so it takes LANES=4 GRADE=1ghz or LANES=4 SPARE=1))
	mkdir -p $(ENGINE_COMPARE_DIR)
	$(call compare_engine_views,$(ENGINE_COMPARE_LEF),$(ENGINE_COMPARE_DIR))

# The comparison must fail on a copy of the grade's abstract with one pin
# moved along the edge by one track of its layer (36 nm on M3, 48 nm on M5),
# and name that pin with its new shape. The shape is looked for because the grade's pins may differ
# from ECO 1's already.
ENGINE_FAULT_PIN ?= op_index[0]
ENGINE_FAULT_DIR ?= $(ENGINE_COMPARE_DIR)/fault

compare-engine-views-fault:
	$(if $(ENGINE_COMPARE_LEVEL),,$(error compare-engine-views-fault takes LANES=4 GRADE=1ghz or LANES=4 SPARE=1))
	rm -rf $(ENGINE_FAULT_DIR)
	mkdir -p $(ENGINE_FAULT_DIR)
	awk -v pin='$(ENGINE_FAULT_PIN)' -v moved=$(ENGINE_FAULT_DIR)/moved.txt \
		'$$1 == "PIN" { inside = $$2 == pin } $$1 == "END" && $$2 == pin { inside = 0 } \
		inside && $$1 == "LAYER" { layer = $$2; track = layer == "M3" ? 0.036 : 0.048 } \
		inside && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + track); $$4 = sprintf("%.3f", $$4 + track); $$0 = "        " $$0; \
			printf "%s %.3f %.3f %.3f %.3f\n", layer, $$2, $$3, $$4, $$5 > moved } \
		{ print }' $(ENGINE_COMPARE_LEF) > $(ENGINE_FAULT_DIR)/$(ENGINE_TOP).lef
	test "$$(diff $(ENGINE_COMPARE_LEF) $(ENGINE_FAULT_DIR)/$(ENGINE_TOP).lef | grep -c '^<')" = 1
	@if $(call compare_engine_views,$(ENGINE_FAULT_DIR)/$(ENGINE_TOP).lef,$(ENGINE_FAULT_DIR)) \
		> $(ENGINE_FAULT_DIR)/compare.log 2>&1; then \
		echo "compare_views: passed with pin $(ENGINE_FAULT_PIN) moved"; exit 1; \
	fi
	grep -F 'compare_views: FAIL Signal pin shapes and layers: pin $(ENGINE_FAULT_PIN) ' $(ENGINE_FAULT_DIR)/faults.txt \
		| grep -F " against $$(cat $(ENGINE_FAULT_DIR)/moved.txt)"
	@echo "compare_views: failed as it should, on the moved pin"
