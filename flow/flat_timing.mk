# FLAT TIMING
# The engine is timed flat on its own netlist and SPEF and on the tile's,
# linked and read once for each tile instance, in one session a mode and
# corner. FLAT_STAGE=placed times the placed netlists without parasitics
# and with ideal clocks, which gives estimates only.
FLAT_STAGE  ?= routed
FLAT_DIR    := $(BUILD)/flat_timing$(LEVEL_SUFFIX)
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_RUNS   := func_slow shift_slow func_fast shift_fast
FF_LIBS      = $(subst _SS_,_FF_,$(TIMING_SS_LIBS))

# Every run works on copies taken at its start, so that all its sessions see
# the same databases while the layout of either level runs on.
.PHONY: flat-inputs
flat-inputs:
	rm -rf $(FLAT_INPUTS)
	mkdir -p $(FLAT_INPUTS)
ifeq ($(FLAT_STAGE),placed)
	tools/write_netlist.sh $(TILE_OUT)/3_place.odb $(FLAT_INPUTS)/$(TILE_TOP).v
	tools/write_netlist.sh $(ENGINE_OUT)/3_place.odb $(FLAT_INPUTS)/$(ENGINE_TOP).v
	cp $(ENGINE_OUT)/3_place.def $(FLAT_INPUTS)/$(ENGINE_TOP).def
	cp $(TILE_VIEWS)/$(TILE_TOP).lef $(FLAT_INPUTS)/$(TILE_TOP).lef
else
	cp $(TILE_ECO)/6_final.v $(FLAT_INPUTS)/$(TILE_TOP).v
	cp $(TILE_ECO)/6_final.spef $(FLAT_INPUTS)/$(TILE_TOP).spef
	cp $(ENGINE_ECO)/6_final.v $(FLAT_INPUTS)/$(ENGINE_TOP).v
	cp $(ENGINE_ECO)/6_final.spef $(FLAT_INPUTS)/$(ENGINE_TOP).spef
	cp $(ENGINE_ECO)/6_final.def $(FLAT_INPUTS)/$(ENGINE_TOP).def
	cp $(TILE_HANDOFF)/$(TILE_TOP).lef $(FLAT_INPUTS)/$(TILE_TOP).lef
endif
	printf 'commit %s\ndate %s\nstage %s\n' "$$(git rev-parse --short HEAD)" "$$(date -u '+%Y-%m-%d %H:%M UTC')" \
		$(FLAT_STAGE) > $(FLAT_DIR)/run.txt
	cd $(FLAT_INPUTS) && sha256sum * >> ../run.txt

# The functional constraints are the level's own, those of its design
# description, and the shift constraints are shared.
flat_sdc = $(if $(filter func,$(1)),$(ENGINE_SDC),constraints/$(ENGINE_TOP)_$(1).sdc)

# $(call flat_session,MODE,CORNER,LIBS)
flat_session = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_STAGE=$(FLAT_STAGE) FLAT_DIR=$(FLAT_DIR) \
	FLAT_LIBS="$(3) $(MACRO_LIBS)" FLAT_SDC=$(call flat_sdc,$(1)) \
	ENGINE_NETLIST=$(FLAT_INPUTS)/$(ENGINE_TOP).v TILE_NETLIST=$(FLAT_INPUTS)/$(TILE_TOP).v \
	ENGINE_SPEF=$(FLAT_INPUTS)/$(ENGINE_TOP).spef TILE_SPEF=$(FLAT_INPUTS)/$(TILE_TOP).spef \
	$(timing_session) flow/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
	|| { tail -n 20 $(FLAT_DIR)/$(1)_$(2).log; status=1; }

# Every session runs even when an earlier one misses, so that one run shows
# every miss, and the target fails if any session did.
.PHONY: flat-timing flat-timing-fault
flat-timing: flat-inputs
	rm -f $(FLAT_DIR)/summary.csv $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).csv)
	status=0; \
	$(call flat_session,func,slow,$(TIMING_SS_LIBS)); \
	$(call flat_session,shift,slow,$(TIMING_SS_LIBS)); \
	$(call flat_session,func,fast,$(FF_LIBS)); \
	$(call flat_session,shift,fast,$(FF_LIBS)); \
	head -n 1 $(FLAT_DIR)/func_slow.csv > $(FLAT_DIR)/summary.csv.tmp || status=1; \
	for run in $(FLAT_RUNS); do tail -n +2 $(FLAT_DIR)/$$run.csv >> $(FLAT_DIR)/summary.csv.tmp || status=1; done; \
	mv $(FLAT_DIR)/summary.csv.tmp $(FLAT_DIR)/summary.csv; \
	grep -h '^flat_timing:' $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run).log); \
	exit $$status

# The fault times the same layouts with every wire resistance of the tile's
# SPEF made 40 times larger, through its unit line, so that paths inside the
# tiles miss setup. Only a run that ends on its list of missing endpoints
# counts as caught.
FLAT_FAULT_DIR := $(FLAT_DIR)/fault

flat-timing-fault:
	rm -rf $(FLAT_FAULT_DIR)
	mkdir -p $(FLAT_FAULT_DIR)
	sed 's/^\*R_UNIT 1 /*R_UNIT 40 /' $(FLAT_INPUTS)/$(TILE_TOP).spef > $(FLAT_FAULT_DIR)/$(TILE_TOP).spef
	@grep -q '^\*R_UNIT 40 ' $(FLAT_FAULT_DIR)/$(TILE_TOP).spef \
		|| { echo "flat timing fault: FAIL (no resistance unit line to scale in the tile SPEF)"; exit 1; }
	@status=0; \
	env FLAT_MODE=func FLAT_CORNER=slow FLAT_STAGE=routed FLAT_DIR=$(FLAT_FAULT_DIR) \
		FLAT_LIBS="$(TIMING_SS_LIBS) $(MACRO_LIBS)" FLAT_SDC=$(call flat_sdc,func) \
		ENGINE_NETLIST=$(FLAT_INPUTS)/$(ENGINE_TOP).v TILE_NETLIST=$(FLAT_INPUTS)/$(TILE_TOP).v \
		ENGINE_SPEF=$(FLAT_INPUTS)/$(ENGINE_TOP).spef TILE_SPEF=$(FLAT_FAULT_DIR)/$(TILE_TOP).spef \
		$(timing_session) flow/flat_timing.tcl > $(FLAT_FAULT_DIR)/func_slow.log 2>&1 || status=1; \
	if [ $$status = 1 ] && grep -q '^flat_timing: func_slow: [0-9]* endpoints miss' $(FLAT_FAULT_DIR)/func_slow.log; then \
		echo "flat timing fault: failed as it should, $$(grep -o '[0-9]* endpoints miss, worst [a-z]* -*[0-9.]* ns' $(FLAT_FAULT_DIR)/func_slow.log)"; \
	else \
		tail -n 5 $(FLAT_FAULT_DIR)/func_slow.log; \
		echo "flat timing fault: FAIL (the run with scaled tile wires did not end on missing endpoints)"; exit 1; \
	fi

# BUS PLAN
# Wire per layer of each bus segment comes from the engine's DEF of the same
# stage, and the tables of the bus plan from both runs.
bus_layers = $(PYTHON) flow/bus_layers.py --def $(FLAT_INPUTS)/$(ENGINE_TOP).def --lef $(CELL_LEFS) $(FLAT_INPUTS)/$(TILE_TOP).lef \
	--out $(FLAT_DIR)/bus_layers.csv --stations $(FLAT_DIR)/stations.csv
bus_tables = $(PYTHON) flow/bus_tables.py --run $(FLAT_DIR)/run.txt --slack $(FLAT_DIR)/summary.csv \
	--layers $(FLAT_DIR)/bus_layers.csv --stations $(FLAT_DIR)/stations.csv > $(FLAT_DIR)/bus_plan_tables.rst

.PHONY: bus-layers bus-plan bus-plan-check
bus-layers: flat-inputs
	$(bus_layers)

bus-plan: flat-timing bus-layers
	$(bus_tables)

# The check rebuilds the tables from the last flat run, and from its own
# copies of the layouts, so it first makes sure that they are still the files
# that the run read.
BUS_PLAN ?= doc/bus_plan$(LEVEL_SUFFIX).rst

bus-plan-check:
	@cd $(FLAT_INPUTS) && grep -E '^[0-9a-f]{64}  ' $(abspath $(FLAT_DIR))/run.txt | sha256sum --check --quiet \
		|| { echo "bus plan check: FAIL (the inputs of the flat run are missing or changed)"; exit 1; }
	$(bus_layers) > $(FLAT_DIR)/bus_layers.log 2>&1 || { tail -n 5 $(FLAT_DIR)/bus_layers.log; exit 1; }
	$(bus_tables)
	$(PYTHON) flow/check_bus_plan.py $(BUS_PLAN) $(FLAT_DIR)/bus_plan_tables.rst
