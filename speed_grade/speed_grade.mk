# SPEED GRADE OF 1.0 GHZ
# The grade is ECO 1's function laid out anew for a clk period of 1.000 ns.
# Its sources are a copy of the released ones with ECO 1's patches applied,
# then the grade's own patches of this folder, so that nothing of the grade
# reaches a released level.
GRADE_SRC     := $(BUILD)/grade_1ghz/src
GRADE_PATCHES := $(sort $(wildcard speed_grade/*.patch))

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/applied

$(BUILD)/grade_1ghz/keys/sources.key: FORCE
	@$(STAGE) $@ $(ECO1_PATCHES) $(GRADE_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name "*.pyc" | sort)

$(GRADE_SRC)/applied: $(BUILD)/grade_1ghz/keys/sources.key
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tests
	cp -r rtl tb model $(GRADE_SRC)/
	cp -r tests/cases tests/checks tests/unit $(GRADE_SRC)/tests/
	for patch in $(ECO1_PATCHES) $(GRADE_PATCHES); do \
		patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

ifeq ($(GRADE),1ghz)

# SYNTHESIS
$(TILE_KEYS)/synth.key: $(GRADE_SRC)/applied
$(ENGINE_KEYS)/synth.key: $(GRADE_SRC)/applied

# FLOORPLAN
# The grade keeps the derivative's floorplans, so that the engine's abstract,
# pins, power columns and bump sites stay as the SoC has them. The tile's
# plan is the derivative's own, copied, since a plan derived from the
# grade's larger netlist would grow the tile. The engine's plan is derived
# from that tile plan under the derivative's settings, and every engine pin
# is placed where the derivative's routed engine has it.
DERIVATIVE_TILE_PLAN  := $(BUILD)/mve_tile_l4/floorplan
DERIVATIVE_ENGINE_DEF := $(BUILD)/mve_engine_l4/results/asap7/mve_engine_l4/eco/6_final.def
TILE_PLAN_INPUTS      := $(addprefix $(DERIVATIVE_TILE_PLAN)/,floorplan.json floorplan.mk floorplan.tcl)
ENGINE_PLAN_INPUTS    := $(DERIVATIVE_ENGINE_DEF) flow/reference_pins.py
ENGINE_PLACE_INPUTS   := $(BUILD)/$(ENGINE)/floorplan/pins.tcl
PLAN_ENGINE           := mve_engine_l4

$(TILE_PLAN_INPUTS):
	$(MAKE) --no-print-directory LANES=4 GRADE= tile-floorplan

tile_plan = rm -rf $(BUILD)/$(TILE)/floorplan && cp -r $(DERIVATIVE_TILE_PLAN) $(BUILD)/$(TILE)/floorplan

engine_plan = $(PYTHON) flow/floorplan.py $(PLAN_ENGINE) --settings flow/floorplan.toml \
	--tile-floorplan $(BUILD)/$(TILE)/floorplan/floorplan.json --out $(BUILD)/$(ENGINE)/floorplan && \
	$(PYTHON) flow/reference_pins.py --def $(DERIVATIVE_ENGINE_DEF) --out $(BUILD)/$(ENGINE)/floorplan/pins.tcl

$(DERIVATIVE_ENGINE_DEF):
	$(MAKE) --no-print-directory LANES=4 GRADE= engine-eco

# ENGINE SETTINGS
# The engine's repairs may also take LVT flops, and SLVT cells on the paths
# that still fail, which is the threshold plan, the second attempt of the
# grade's timing closure. The tile meets with the derivative's RVT and LVT
# logic and RVT flops. The engine's pins are placed before the pin placer
# runs, each where the derivative has it.
GRADE_ENGINE_DONT_USE := $(filter-out SDF* *_ASAP7_75t_SL DFF*_ASAP7_75t_L,$(FLOW_DONT_USE))
flow_dont_use = $(if $(filter $(ENGINE),$(1)),$(GRADE_ENGINE_DONT_USE),$(FLOW_DONT_USE))
flow_settings = $(if $(filter $(ENGINE),$(1)),ASAP7_USE_VT="RVT LVT SLVT" \
	PRE_IO_PLACEMENT_TCL=$(CURDIR)/$(BUILD)/$(ENGINE)/floorplan/pins.tcl)
CELL_LEFS += $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
TIMING_VTS := RVT LVT SLVT

# ENGINE ECO
# Shift-mode hold and functional setup are repaired together, in both modes
# at once, on the routed engine. The ECO times the inputs against the
# register that the clock tree stage found nearest the mean clock arrival,
# and sign-off against the one nearest it in the routed engine, which reads
# the inputs 16 to 20 ps worse in this layout. The setup margin covers that.
ENGINE_ECO_SCRIPT := flow/eco_modes.tcl
ENGINE_ECO_ARGS   := ECO_SETUP_MARGIN=30

endif
