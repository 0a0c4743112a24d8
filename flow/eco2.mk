# LAYOUT OF ECO 2
# ECO 2 is a metal-only change of the spare base's final, filled tile. The
# stage finds the routed nets that give the patched RTL's new terms, builds
# the terms from free spare cells, re-straps the revision bits and routes
# the touched nets again. It adds, removes, moves and resizes no cell and
# runs no fill, placement or repair step. The engine's layout is the spare
# engine's, taken as it is with ECO 2's tile views.
ifeq ($(ECO),2)

START_TILE_SPARE   := $(BUILD)/mve_tile_l4_spare/results/asap7/mve_tile_l4_spare/eco
START_ENGINE_SPARE := $(BUILD)/mve_engine_l4_spare/results/asap7/mve_engine_l4_spare/eco
SPARE_TILE_RECORD  := $(BUILD)/mve_tile_l4_spare/spares.json
ECO2_RECORD        := $(BUILD)/$(TILE)/eco2_spares.json
ECO2_REPORTS       := $(BUILD)/$(TILE)/reports/asap7/$(TILE)/eco

$(START_TILE_SPARE)/6_final.odb $(START_TILE_SPARE)/6_final.v $(START_TILE_SPARE)/6_final.def $(SPARE_TILE_RECORD):
	$(MAKE) --no-print-directory LANES=4 ECO= SPARE=1 tile-eco

$(START_ENGINE_SPARE)/6_1_fill.odb:
	$(MAKE) --no-print-directory LANES=4 ECO= SPARE=1 engine-eco

$(BUILD)/$(TILE)/floorplan/floorplan.json: $(START_TILE_SPARE)/6_final.odb
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(BUILD)/mve_tile_l4_spare/floorplan $(@D)

$(BUILD)/$(ENGINE)/floorplan/floorplan.json: $(START_ENGINE_SPARE)/6_1_fill.odb
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(BUILD)/mve_engine_l4_spare/floorplan $(@D)

# SYNTHESIS
# The patched tile is synthesized as the spare base was. Its netlist is the
# reference of the ECO level and of the stage's proofs.
$(TILE_KEYS)/synth.key: $(ECO2_SRC)/applied
$(ENGINE_KEYS)/synth.key: $(ECO2_SRC)/applied
$(TILE_KEYS)/views.key: $(BUILD)/$(TILE)/synth/$(TILE).sdc
PLAN_ENGINE := mve_engine_l4

# METAL-ONLY STAGE
# ECO2_MAP_OPTIONS takes another mapping of the term, such as --isolate (a
# spare buffer on each tap), --recipe ao22, --tap-rank N or --avoid SPARE.
ECO2_MAP   := $(TILE_ECO)/7_eco2_edits.tcl
ECO2_RULES := flow/eco2_map.py flow/eco_cones.py flow/check_spares.py
ECO2_MAP_OPTIONS ?=

$(TILE_KEYS)/eco2_map.key: $(BUILD)/$(TILE)/synth/$(TILE).v $(START_TILE_SPARE)/6_final.odb $(SPARE_TILE_RECORD) FORCE
	@$(STAGE) $@ --text "$(SS_LIBS) $(MACRO_LIBS)" --text "$(ECO2_MAP_OPTIONS)" $< $(START_TILE_SPARE)/6_final.v \
		$(START_TILE_SPARE)/6_final.def $(SPARE_TILE_RECORD) $(ECO2_RULES) flow/floorplan.toml

$(ECO2_MAP): $(TILE_KEYS)/eco2_map.key
	mkdir -p $(@D) $(ECO2_REPORTS)
	$(PYTHON) flow/eco2_map.py --old $(START_TILE_SPARE)/6_final.v --def $(START_TILE_SPARE)/6_final.def \
		--new $(BUILD)/$(TILE)/synth/$(TILE).v --liberty $(SS_LIBS) $(MACRO_LIBS) --lef $(CELL_LEFS) \
		--spares $(SPARE_TILE_RECORD) --settings flow/floorplan.toml \
		--record $(ECO2_RECORD) --report $(ECO2_REPORTS)/7_eco2_map.txt --tcl $@ $(ECO2_MAP_OPTIONS)

$(TILE_KEYS)/eco.key: $(ECO2_MAP) $(BUILD)/$(TILE)/floorplan/floorplan.json FORCE
	@$(STAGE) $@ $< $(START_TILE_SPARE)/6_final.odb $(START_TILE_SPARE)/6_final.sdc flow/eco2_metal.tcl $(TILE_BACK_END)

$(TILE_ECO)/6_1_fill.odb: $(TILE_KEYS)/eco.key
	$(call flow,$(TILE)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco2_metal.tcl RUN_LOG_NAME_STEM=7_eco2 \
		ECO_START=$(CURDIR)/$(START_TILE_SPARE) ECO_EDITS=$(CURDIR)/$(ECO2_MAP) ECO_RECORD=$(CURDIR)/$(ECO2_RECORD)

# LAYOUT CHECK
# The routed result must match the patched netlist at every end point, and
# the end points that ECO 2 changes, the adders' saturated flops and the
# ring node's registers behind the revision bits, are proved equal one by
# one. The spare base's own netlist must fail the same comparison. Random
# words seldom reach a rounding overflow, so most of its saturated flops
# pass simulation and fail only on a proof.
ECO2_PROVED := \.saturated$$|^register u_ring_node\.

eco2_compare = $(PYTHON) flow/eco_cones.py --new $(BUILD)/$(TILE)/synth/$(TILE).v --liberty $(SS_LIBS) $(MACRO_LIBS) \
	--ignore-port 'scan_out\[\d+\]' --prove '$(ECO2_PROVED)'

.PHONY: eco2-layout-check
eco2-layout-check: $(TILE_ECO)/6_final.odb
	$(eco2_compare) --old $(TILE_ECO)/6_final.v --report $(ECO2_REPORTS)/7_eco2_result.txt \
		| tee $(ECO2_REPORTS)/7_eco2_result.log
	grep -q ": 0 new and 0 changed end points, 0 changed clocks" $(ECO2_REPORTS)/7_eco2_result.log
	test "$$(grep -c '^  register .*\.saturated$$' $(ECO2_REPORTS)/7_eco2_result.txt)" = "$$($(PYTHON) -c \
		'import json, sys; print(len({spare["adder"] for spare in json.load(open(sys.argv[1]))}))' $(ECO2_RECORD))"
	if $(eco2_compare) --old $(START_TILE_SPARE)/6_final.v --report $(ECO2_REPORTS)/7_eco2_base.txt \
		> $(ECO2_REPORTS)/7_eco2_base.log 2>&1 && \
		grep -q ": 0 new and 0 changed end points" $(ECO2_REPORTS)/7_eco2_base.log; then \
		echo "eco2-layout-check: the spare base's netlist passed it"; exit 1; \
	fi
	tail -n 1 $(ECO2_REPORTS)/7_eco2_base.log
	@echo "eco2-layout-check: passed"

# ENGINE
# The engine's netlist and layout do not change. Its routed database is
# taken as it is and reported and streamed again with the ECO 2 tile's views.
$(ENGINE_ECO)/6_1_fill.odb: $(START_ENGINE_SPARE)/6_1_fill.odb $(BUILD)/$(ENGINE)/floorplan/floorplan.json
	mkdir -p $(@D)
	cp $(START_ENGINE_SPARE)/6_1_fill.odb $@
	cp $(START_ENGINE_SPARE)/6_1_fill.sdc $(@D)/6_1_fill.sdc

# The ECO 2 engine's netlist, placement, pins, outline and wiring are the
# spare engine's, byte for byte. ECO2_ENGINE_FINAL names another final
# folder, for the fault.
ECO2_ENGINE_FINAL ?= $(ENGINE_ECO)
ECO2_ENGINE_FILES := 6_final.def 6_final.v 6_final.spef

.PHONY: eco2-engine-unchanged eco2-engine-unchanged-fault
eco2-engine-unchanged: $(ECO2_ENGINE_FINAL)/6_final.def
	@status=0; \
	for file in $(ECO2_ENGINE_FILES); do \
		if cmp -s $(START_ENGINE_SPARE)/$$file $(ECO2_ENGINE_FINAL)/$$file; then \
			echo "engine unchanged: $$file equals the spare engine's ($$(sha256sum $(ECO2_ENGINE_FINAL)/$$file | cut -c1-12))"; \
		else \
			echo "engine unchanged: FAIL $(ECO2_ENGINE_FINAL)/$$file differs from $(START_ENGINE_SPARE)/$$file"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "engine unchanged: PASS"; else echo "engine unchanged: FAIL"; fi; \
	exit $$status

# A copy of the final DEF with one component moved must fail.
eco2-engine-unchanged-fault: $(ENGINE_ECO)/6_final.def
	rm -rf $(BUILD)/$(ENGINE)/unchanged_fault
	mkdir -p $(BUILD)/$(ENGINE)/unchanged_fault
	cp $(addprefix $(ENGINE_ECO)/,$(ECO2_ENGINE_FILES)) $(BUILD)/$(ENGINE)/unchanged_fault/
	sed -i '0,/+ PLACED ( /s//+ PLACED ( 1/' $(BUILD)/$(ENGINE)/unchanged_fault/6_final.def
	! cmp -s $(ENGINE_ECO)/6_final.def $(BUILD)/$(ENGINE)/unchanged_fault/6_final.def
	! $(MAKE) --no-print-directory eco2-engine-unchanged ECO2_ENGINE_FINAL=$(BUILD)/$(ENGINE)/unchanged_fault
	@echo "engine unchanged: failed as it should, on a moved cell"

# PICTURE
# The ECO 2 tile with the used spares and the rerouted wires marked, drawn
# from its GDS against the spare tile's by the open layout tool.
.PHONY: eco2-picture
eco2-picture: $(TILE_ECO)/6_final.gds
	mkdir -p $(BUILD)/$(TILE)/picture
	$(PYTHON) -c 'import json, sys; [print(spare["cell"]) for spare in json.load(open(sys.argv[1]))]' $(ECO2_RECORD) \
		| sort > $(BUILD)/$(TILE)/picture/used_names.txt
	$(PYTHON) flow/added_cells.py --spares $(SPARE_TILE_RECORD) $(TILE_ECO)/6_final.def \
		| grep -F -w -f $(BUILD)/$(TILE)/picture/used_names.txt > $(BUILD)/$(TILE)/picture/used.txt
	klayout -zz -r flow/eco2_picture.py -rd gds=$(TILE_ECO)/6_final.gds -rd start_gds=$(START_TILE_SPARE)/6_final.gds \
		-rd used=$(BUILD)/$(TILE)/picture/used.txt -rd picture=doc/images/$(TILE)_changes.png -rd width=560

# SPARE CHECK
# The spares that the stage used are held to its record, and every other
# spare to the spare rule, with the revision cells at revision 2.
.PHONY: eco2-spare-check
eco2-spare-check: $(TILE_ECO)/6_final.def
	$(MAKE) --no-print-directory check-spares SPARE_CHECK_DEF=$(TILE_ECO)/6_final.def \
		SPARE_CHECK_RECORD=$(SPARE_TILE_RECORD) SPARE_CHECK_USED=$(ECO2_RECORD)

endif
