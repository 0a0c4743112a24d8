# LAYOUT OF ECO 1
# The ECO tile's routed database is the derivative's after its hold ECO with
# ECO 1 copied in. The cone copy builds the fan-in of the new and changed
# registers from the patched netlist, on the routed tile's own nets
# wherever they are equal, and the stage places, routes and repairs the
# result as the ECO variant of the level, from which the Makefile's final
# report, GDS and views go on.
ECO1_EDITS     := $(TILE_ECO)/7_eco1_edits.tcl
ECO1_REPORTS   := $(BUILD)/$(TILE)/reports/asap7/$(TILE)/eco
ECO1_RENAMES   := eco/renamed_registers.txt
ECO1_SHIFT_SDC := constraints/$(TILE_TOP)_shift.sdc $(TILE_ECO_SDC)

eco1_cones = $(PYTHON) flow/eco_cones.py --old $(START_TILE_ECO)/6_final.v --liberty $(SS_LIBS) $(MACRO_LIBS) \
	--ignore-port 'scan_out\[\d+\]'

.PHONY: eco1-cones eco1-cones-check eco1-layout-check
eco1-cones: $(ECO1_EDITS)

# CONE COPY
$(TILE_KEYS)/cones.key: $(BUILD)/$(TILE)/synth/$(TILE).v $(START_TILE_ECO)/6_final.odb FORCE
	@$(STAGE) $@ --text "$(SS_LIBS) $(MACRO_LIBS)" $< $(START_TILE_ECO)/6_final.v $(ECO1_RENAMES) flow/eco_cones.py

$(ECO1_EDITS): $(TILE_KEYS)/cones.key
	mkdir -p $(@D) $(ECO1_REPORTS)
	$(eco1_cones) --new $(BUILD)/$(TILE)/synth/$(TILE).v --renames $(ECO1_RENAMES) \
		--report $(ECO1_REPORTS)/7_eco1_cones.txt --tcl $@

# The cone copy must find no change between the routed derivative and its
# own synthesized netlist, and exactly the change planted into the latter.
ECO1_CHECK := $(BUILD)/$(TILE)/cones_check

eco1-cones-check: $(START_TILE_ECO)/6_final.odb
	mkdir -p $(ECO1_CHECK)
	$(eco1_cones) --new $(BUILD)/mve_tile_l4/synth/mve_tile_l4.v --report $(ECO1_CHECK)/unchanged.txt \
		| tee $(ECO1_CHECK)/unchanged.log
	grep -q ": 0 new and 0 changed end points, 0 changed clocks" $(ECO1_CHECK)/unchanged.log
	$(eco1_cones) --new $(BUILD)/mve_tile_l4/synth/mve_tile_l4.v --plant 'u_ring_node.high_byte[0]' \
		--report $(ECO1_CHECK)/planted.txt | tee $(ECO1_CHECK)/planted.log
	grep -q ": 0 new and 1 changed end points, 0 changed clocks" $(ECO1_CHECK)/planted.log
	grep -q "^  register u_ring_node.high_byte\[0\]$$" $(ECO1_CHECK)/planted.txt
	@echo "eco1-cones-check: passed"

# STAGE
$(TILE_KEYS)/eco.key: $(ECO1_EDITS) $(BUILD)/$(TILE)/floorplan/floorplan.json FORCE
	@$(STAGE) $@ --text "$(TILE_ECO_MARGIN) $(ECO_HOLD_OPTIONS) $(FLOW_DONT_USE)" $< $(START_TILE_ECO)/6_final.odb \
		$(START_TILE_ECO)/6_final.sdc $(ECO1_SHIFT_SDC) flow/eco_functional.tcl $(TILE_BACK_END)

$(TILE_ECO)/6_1_fill.odb: $(TILE_KEYS)/eco.key
	$(call flow,$(TILE)) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=7_eco1 \
		ECO_START=$(CURDIR)/$(START_TILE_ECO) ECO_EDITS=$(CURDIR)/$(ECO1_EDITS) \
		ECO_SHIFT_SDC=$(CURDIR)/$(word 1,$(ECO1_SHIFT_SDC)) ECO_EXTRA_SDC=$(CURDIR)/$(word 2,$(ECO1_SHIFT_SDC)) \
		ECO_HOLD_MARGIN=$(TILE_ECO_MARGIN) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)"

# The routed result must match the patched netlist at every end point, and
# those of the modules that ECO 1 changed are proved equal one by one.
ECO1_PROVED := u_ring_node|u_saturation_counter|u_wait_counter

eco1-layout-check: $(TILE_ECO)/6_final.odb
	$(PYTHON) flow/eco_cones.py --old $(TILE_ECO)/6_final.v --new $(BUILD)/$(TILE)/synth/$(TILE).v \
		--liberty $(SS_LIBS) $(MACRO_LIBS) --ignore-port 'scan_out\[\d+\]' --renames $(ECO1_RENAMES) \
		--prove '$(ECO1_PROVED)' --report $(ECO1_REPORTS)/7_eco1_result.txt | tee $(ECO1_REPORTS)/7_eco1_result.log
	grep -q ": 0 new and 0 changed end points, 0 changed clocks" $(ECO1_REPORTS)/7_eco1_result.log
	@echo "eco1-layout-check: passed"

# PICTURE
# The ECO tile with every cell that the ECO added marked, drawn from its GDS
# by the open layout tool.
.PHONY: eco1-picture
eco1-picture: $(TILE_ECO)/6_final.gds
	mkdir -p $(BUILD)/$(TILE)/picture
	$(PYTHON) flow/added_cells.py $(START_TILE_ECO)/6_final.def $(TILE_ECO)/6_final.def > $(BUILD)/$(TILE)/picture/added.txt
	klayout -zz -r flow/eco_picture.py -rd gds=$(TILE_ECO)/6_final.gds -rd added=$(BUILD)/$(TILE)/picture/added.txt \
		-rd picture=doc/images/$(TILE)_added.png -rd width=560
