# INTEGRATION TRIAL
# A small top of our own, never shipped, places the engine's abstract with a
# margin on every side, routes every signal port to a top pin below it and
# runs a straight M7 wire along every free track across each tile as a
# stand-in for the SoC's NoC. A check in the open layout tool then reads the
# routed top against the abstract and against the power columns of the
# floorplan, where the engine's real M7 pads lie. LANES picks the
# configuration, as for every other target.
TRIAL_ABSTRACT  ?= $(HANDOFF)/$(ENGINE_TOP).lef
TRIAL_FLOORPLAN ?= $(BUILD)/$(ENGINE)/floorplan/floorplan.json
TRIAL_DIR       ?= $(BUILD)/integration_trial/$(ENGINE)

# A multiple of 8.64 um keeps the engine on the track grid of every layer.
TRIAL_MARGIN ?= 8.64

# The trial reads the abstract and the floorplan as they stand. As
# prerequisites they would start the hand-off, whose key is checked on every
# call, so they are only looked for here.
trial_inputs = for file in $(1) $(TRIAL_FLOORPLAN) $(TRIAL_FLOORPLAN:.json=.tcl); do \
	test -s $$file || { echo "integration_trial: $$file is missing or empty, the trial builds no views"; exit 1; }; \
	done

# The router reads the Tcl form of the plan, which the floorplan generator
# writes beside the JSON.
trial_env = env TRIAL_TECH_LEF=$(TECH_LEF) TRIAL_ABSTRACT=$(1) TRIAL_MACRO=$(ENGINE_TOP) \
	TRIAL_FLOORPLAN=$(TRIAL_FLOORPLAN) TRIAL_FLOORPLAN_TCL=$(TRIAL_FLOORPLAN:.json=.tcl) \
	TRIAL_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl TRIAL_MARGIN=$(TRIAL_MARGIN) \
	TRIAL_DEF=$(2)/trial_top.def TRIAL_DRC=$(2)/drc.rpt

# $(call integration_trial,ABSTRACT,FOLDER) fails unless the check ends in a pass.
integration_trial = ( $(call trial_inputs,$(1)) && rm -rf $(2) && mkdir -p $(2) && \
	{ $(call trial_env,$(1),$(2)) $(trial_session) flow/integration_trial/route.tcl > $(2)/route.log 2>&1 \
		|| { tail -n 20 $(2)/route.log; exit 1; }; } && \
	grep '^integration_trial:' $(2)/route.log && \
	{ $(call trial_env,$(1),$(2)) openroad -no_init -no_splash -threads 1 -exit flow/integration_trial/check.tcl \
		> $(2)/check.log 2>&1; status=$$?; grep '^integration_trial:' $(2)/check.log; \
		test $$status -eq 0 && grep -q '^integration_trial: pass$$' $(2)/check.log; } )

.PHONY: integration-trial integration-trial-fault
integration-trial:
	@$(call integration_trial,$(TRIAL_ABSTRACT),$(TRIAL_DIR))

# The trial must fail on a copy of the abstract that leaves one power column
# open on M7, by finding the stand-in's wires over the column.
TRIAL_FAULT_COLUMN ?= 64
TRIAL_FAULT_DIR    ?= $(TRIAL_DIR)_fault

integration-trial-fault:
	@$(call trial_inputs,$(TRIAL_ABSTRACT))
	rm -rf $(TRIAL_FAULT_DIR)
	mkdir -p $(TRIAL_FAULT_DIR)
	awk -v column=$(TRIAL_FAULT_COLUMN) '$$1 == "LAYER" { m7 = $$2 == "M7" } \
		m7 && $$1 == "RECT" && $$4 - $$2 < 1 && ++seen == column { print "integration_trial: left out M7", $$2, $$3, $$4, $$5 > "/dev/stderr"; next } \
		{ print }' $(TRIAL_ABSTRACT) > $(TRIAL_FAULT_DIR)/$(ENGINE_TOP).lef
	test "$$(diff $(TRIAL_ABSTRACT) $(TRIAL_FAULT_DIR)/$(ENGINE_TOP).lef | grep -c '^<')" = 1
	@if $(call integration_trial,$(TRIAL_FAULT_DIR)/$(ENGINE_TOP).lef,$(TRIAL_FAULT_DIR)/run); then \
		echo "integration_trial: passed with a power column open on M7"; exit 1; \
	fi
	grep -q 'of the power column of' $(TRIAL_FAULT_DIR)/run/check.log
	@echo "integration_trial: failed as it should, on the open power column"
