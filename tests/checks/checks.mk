# PHYSICAL TARGETS
# Targets that sign-off does not measure, checked on the final DEF that each
# level's sign-off reads (after its ECO) and on the tile's floorplan. Other
# layouts can be named on the command line, such as the placed DEFs.
PHYSICAL         := $(BUILD)/checks_physical$(LEVEL_SUFFIX)
PHYSICAL_CHECK   := $(PYTHON) tests/checks/physical/check_physical.py
PHYSICAL_FAULT   := $(PYTHON) tests/checks/physical/faults.py
TILE_FINAL_DEF   ?= $(TILE_ECO)/6_final.def
ENGINE_FINAL_DEF ?= $(ENGINE_ECO)/6_final.def
TILE_LEF         ?= $(TILE_HANDOFF)/$(TILE_TOP).lef
# The ECO tile keeps the floorplan of the derivative's tile, where it started.
ifeq ($(ECO),1)
TILE_START_DB    ?= $(call results,$(TILE_TOP)_l4)/2_floorplan.odb
endif
# The ECO 2 tile keeps the spare base's.
ifeq ($(ECO),2)
TILE_START_DB    ?= $(call results,$(TILE_TOP)_l4_spare)/2_floorplan.odb
endif
TILE_START_DB    ?= $(call results,$(TILE))/2_floorplan.odb
TILE_START_DEF   := $(PHYSICAL)/$(TILE)_floorplan.def
TILE_IR_REPORT   ?= $(BUILD)/signoff/$(TILE)/report.json
ENGINE_IR_REPORT ?= $(BUILD)/signoff/$(ENGINE)/report.json
ENGINE_PLAN      := $(BUILD)/$(ENGINE)/floorplan/floorplan.json

PHYSICAL_CHECKS := slvt channels layers tracks ir utilization

# $(call physical,NAME,ARGUMENTS) runs one check into its own log.
physical = mkdir -p $(PHYSICAL) && $(PHYSICAL_CHECK) $(2) > $(PHYSICAL)/$(1).log 2>&1; \
	status=$$?; cat $(PHYSICAL)/$(1).log; exit $$status

slvt_args     = slvt $(1) $(2)
channels_args = channels --def $(1) --lef $(CELL_LEFS) $(TILE_LEF)
layers_args   = layers --def $(1) --tech-lef $(TECH_LEF) --lef $(TILE_LEF) \
	--floorplan $(ENGINE_PLAN) --settings flow/floorplan.toml
tracks_args   = tracks --def $(1) --tech-lef $(TECH_LEF) --settings flow/floorplan.toml
ir_args       = ir --level $(TILE) $(1) signoff/$(TILE).limits.toml --level $(ENGINE) $(2) signoff/$(ENGINE).limits.toml
util_args     = utilization --start $(1) --final $(2) --lef $(CELL_LEFS) $(MACRO_LEFS) --settings flow/floorplan.toml

.PHONY: checks-physical checks-physical-faults $(addprefix check-,$(PHYSICAL_CHECKS))

check-slvt:
	@$(call physical,slvt,$(call slvt_args,$(TILE_FINAL_DEF),$(ENGINE_FINAL_DEF)))

check-channels:
	@$(call physical,channels,$(call channels_args,$(ENGINE_FINAL_DEF)))

check-layers:
	@$(call physical,layers,$(call layers_args,$(ENGINE_FINAL_DEF)))

check-tracks:
	@$(call physical,tracks,$(call tracks_args,$(TILE_FINAL_DEF)))

check-ir:
	@$(call physical,ir,$(call ir_args,$(TILE_IR_REPORT),$(ENGINE_IR_REPORT)))

check-utilization:
	@$(write_start)
	@$(call physical,utilization,$(call util_args,$(TILE_START_DEF),$(TILE_FINAL_DEF)))

# Every check runs, and the target fails if any of them failed.
checks-physical:
	@failed=""; \
	for check in $(PHYSICAL_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LANES=$(LANES) ECO=$(ECO)$(if $(GRADE), GRADE=$(GRADE))$(if $(SPARE), SPARE=$(SPARE)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "physical checks: FAIL ($$failed )"; exit 1; fi; \
	echo "physical checks: PASS"

# The layout tool's database cannot be read by the open tools, so the tile's
# floorplan is written out as DEF first. No target here depends on the
# flow's own files, to avoid rebuilding a stage from a check.
write_start = mkdir -p $(PHYSICAL) && env DEF_DATABASE=$(TILE_START_DB) DEF_OUT=$(TILE_START_DEF) \
	$(PNR_EXE) -threads 1 -exit tests/checks/physical/write_def.tcl > $(PHYSICAL)/write_def.log 2>&1 \
	|| { echo "FAIL the tile's floorplan could not be written as DEF (log $(PHYSICAL)/write_def.log)"; exit 1; }

# FAULTS
# Each check must fail on a faulty copy of its input.
FAULTS := $(PHYSICAL)/faults

checks-physical-faults:
	@$(write_start)
	mkdir -p $(FAULTS)
	$(PHYSICAL_FAULT) slvt --def $(TILE_FINAL_DEF) --out $(FAULTS)/slvt.def
	$(PHYSICAL_FAULT) channel-row --def $(ENGINE_FINAL_DEF) --floorplan $(ENGINE_PLAN) --out $(FAULTS)/channel_row.def
	$(PHYSICAL_FAULT) channel-cell --def $(ENGINE_FINAL_DEF) --floorplan $(ENGINE_PLAN) --out $(FAULTS)/channel_cell.def
	$(PHYSICAL_FAULT) wire-m7 --def $(ENGINE_FINAL_DEF) --floorplan $(ENGINE_PLAN) --out $(FAULTS)/wire_m7.def
	$(PHYSICAL_FAULT) via-m6 --def $(ENGINE_FINAL_DEF) --floorplan $(ENGINE_PLAN) --out $(FAULTS)/via_m6.def
	$(PHYSICAL_FAULT) tile-track --def $(TILE_FINAL_DEF) --out $(FAULTS)/tile_track.def
	$(PHYSICAL_FAULT) utilization --def $(TILE_START_DEF) --out $(FAULTS)/utilization.def
	$(PHYSICAL_FAULT) ir --tile-def $(TILE_FINAL_DEF) --engine-def $(ENGINE_FINAL_DEF) --levels $(TILE) $(ENGINE) --out $(FAULTS)
	@failed=""; \
	for case in "slvt|$(call slvt_args,$(FAULTS)/slvt.def,$(ENGINE_FINAL_DEF))" \
		"channel_row|$(call channels_args,$(FAULTS)/channel_row.def)" \
		"channel_cell|$(call channels_args,$(FAULTS)/channel_cell.def)" \
		"wire_m7|$(call layers_args,$(FAULTS)/wire_m7.def)" \
		"via_m6|$(call layers_args,$(FAULTS)/via_m6.def)" \
		"tile_track|$(call tracks_args,$(FAULTS)/tile_track.def)" \
		"ir_no_figure|$(call ir_args,$(FAULTS)/no_figure_$(TILE).json,$(FAULTS)/no_figure_$(ENGINE).json)" \
		"ir_over|$(call ir_args,$(FAULTS)/over_$(TILE).json,$(FAULTS)/over_$(ENGINE).json)" \
		"utilization|$(call util_args,$(FAULTS)/utilization.def,$(TILE_FINAL_DEF))"; do \
		name=$${case%%|*}; \
		$(PHYSICAL_CHECK) $${case#*|} > $(FAULTS)/$$name.log 2>&1; \
		if grep -q 'could not run' $(FAULTS)/$$name.log || ! grep -q '^FAIL' $(FAULTS)/$$name.log; then \
			echo "fault $$name: not caught"; failed="$$failed $$name"; \
		else \
			echo "fault $$name: caught, $$(grep -m 1 '^FAIL' $(FAULTS)/$$name.log)"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "physical check faults: FAIL ($$failed )"; exit 1; fi; \
	echo "physical check faults: PASS"

# SIMULATION CHECKS
# The project's own checks on the RTL at the lane count of LANES, or of the
# derivative, with ECO=1 on the patched copy of ECO 1, with GRADE=1ghz on
# that of the speed grade, with SPARE=1 on that of the spare base and with
# ECO=2 on that of ECO 2. Every check runs, and the target fails if any of
# them failed.
SIMULATION_CHECKS := operand_latency accumulate_loop four_state_reset internal_checks

# The reset runs at the engine's ports take the configuration's copy of the
# RTL. $(call reset_rtl,ECO,GRADE,SPARE)
reset_rtl = $(if $(filter 1,$(1)),$(ECO1_SRC)/rtl,$(if $(filter 2,$(1)),$(ECO2_SRC)/rtl,$(if $(filter 1ghz,$(2)),$(GRADE_SRC)/rtl,$(if $(filter 1,$(3)),$(SPARE_SRC)/rtl,rtl))))

# $(call simulation_checks,LANES,ECO[,GRADE[,SPARE]])
simulation_checks = failed=""; \
	for check in $(SIMULATION_CHECKS); do \
		LANES=$(1) ECO=$(2)$(if $(3), GRADE=$(3))$(if $(4), SPARE=$(4)) tests/checks/$$check/run.sh || failed="$$failed $$check"; \
	done; \
	LANES=$(1) tests/unit/run_resets.sh $(call reset_rtl,$(2),$(3),$(4)) || failed="$$failed resets"; \
	if [ -n "$$failed" ]; then echo "simulation checks at $(1) lanes$(if $(2), with ECO $(2))$(if $(3), in the $(3) grade)$(if $(4), in the spare base): FAIL ($$failed )"; exit 1; fi; \
	echo "simulation checks at $(1) lanes$(if $(2), with ECO $(2))$(if $(3), in the $(3) grade)$(if $(4), in the spare base): PASS"

.PHONY: checks-simulation checks-simulation-l4 reset-runs

CONFIGURATION_SOURCES := $(if $(filter 1,$(ECO)),eco1-sources) $(if $(filter 2,$(ECO)),eco2-sources) \
	$(if $(filter 1ghz,$(GRADE)),grade-sources) $(if $(filter 1,$(SPARE)),spare-sources)

checks-simulation: $(CONFIGURATION_SOURCES)
	@$(call simulation_checks,$(or $(LANES),3),$(ECO),$(GRADE),$(SPARE))

checks-simulation-l4:
	@$(call simulation_checks,4)

# The reset runs alone, for the configuration of LANES, ECO, GRADE and SPARE
reset-runs: $(CONFIGURATION_SOURCES)
	LANES=$(or $(LANES),3) tests/unit/run_resets.sh $(call reset_rtl,$(ECO),$(GRADE),$(SPARE))
