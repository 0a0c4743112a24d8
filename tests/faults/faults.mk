# Every target but the RTL's damages a built file in place. Run them only in
# a throw-away copy of the project, as the sign-off faults check does. The
# RTL's targets patch their own copies of the RTL in the build folder, under
# RESETS_BUILD.
include tools/tools.mk

PYTHON      ?= python3
PLANT       := $(PYTHON) tests/faults/plant.py
DAMAGE      := $(PYTHON) tests/checks/physical/faults.py
LANES       ?= 3
ECO         ?=
GRADE       ?=
SPARE       ?=
SUFFIX      := $(if $(filter 4,$(LANES)),_l4)$(if $(filter 1,$(ECO)),_eco1)$(if $(filter 2,$(ECO)),_eco2)$(if $(filter 1ghz,$(GRADE)),_1ghz)$(if $(filter 1,$(SPARE)),_spare)
TILE        := mve_tile$(SUFFIX)
ENGINE      := mve_engine$(SUFFIX)
TILE_BASE   := build/$(TILE)/results/asap7/$(TILE)/base
TILE_ECO    := build/$(TILE)/results/asap7/$(TILE)/eco
ENGINE_BASE := build/$(ENGINE)/results/asap7/$(ENGINE)/base
ENGINE_ECO  := build/$(ENGINE)/results/asap7/$(ENGINE)/eco

# The scan check reads the ECO levels' routed databases, and the ECO tile
# starts from the derivative tile's floorplan. The speed grade is a fresh
# layout, read as the derivative's is.
ifeq ($(ECO),1)
TILE_SCAN   := $(TILE_ECO)/6_final.odb
ENGINE_SCAN := $(ENGINE_ECO)/6_final.odb
TILE_START  := build/mve_tile_l4/results/asap7/mve_tile_l4/base/2_floorplan.odb
else ifeq ($(ECO),2)
TILE_SCAN   := $(TILE_ECO)/6_final.odb
ENGINE_SCAN := $(ENGINE_ECO)/6_final.odb
TILE_START  := build/mve_tile_l4_spare/results/asap7/mve_tile_l4_spare/base/2_floorplan.odb
else
TILE_SCAN   := $(TILE_BASE)/3_place.odb
ENGINE_SCAN := $(ENGINE_BASE)/3_place.odb
TILE_START  := $(TILE_BASE)/2_floorplan.odb
endif

.PHONY: tile-scan-link engine-scan-link grow-die bank-orientation station-band cut-spef feedthrough bus-plan slvt tile-track \
	channel-cell wire-m7 crossing-own-reset crossing-restart-term

# LAYOUT DATABASES
tile-scan-link:
	env FAULT_DATABASE=$(TILE_SCAN) $(PNR_EXE) -threads 1 -exit tests/faults/skip_scan_link.tcl

engine-scan-link:
	env FAULT_DATABASE=$(ENGINE_SCAN) $(PNR_EXE) -threads 1 -exit tests/faults/skip_scan_link.tcl

grow-die:
	env FAULT_DATABASE=$(TILE_START) $(PNR_EXE) -threads 1 -exit tests/faults/grow_die.tcl

# PLACED DEF, FINAL NETLIST AND SPEF, BUS PLAN
bank-orientation:
	$(PLANT) $@ $(TILE_BASE)/3_place.def

station-band:
	$(PLANT) $@ $(ENGINE_BASE)/3_place.def

cut-spef:
	$(PLANT) $@ $(TILE_ECO)/6_final.spef

feedthrough:
	$(PLANT) $@ $(TILE_ECO)/6_final.v

bus-plan:
	$(PLANT) $@ doc/bus_plan$(SUFFIX).rst

# FINAL DEF
# The physical checks' own faulty copies take the place of the final DEF.
slvt tile-track:
	$(DAMAGE) $@ --def $(TILE_ECO)/6_final.def --out $(TILE_ECO)/faulty.def
	mv $(TILE_ECO)/faulty.def $(TILE_ECO)/6_final.def

channel-cell wire-m7:
	$(DAMAGE) $@ --def $(ENGINE_ECO)/6_final.def --floorplan build/$(ENGINE)/floorplan/floorplan.json \
		--out $(ENGINE_ECO)/faulty.def
	mv $(ENGINE_ECO)/faulty.def $(ENGINE_ECO)/6_final.def

# RTL
# The crossing's receiving side restarts on its own domain's reset alone.
# The crossing's bench and both reset runs at the engine's ports must fail.
RESETS_BUILD   ?= build/unit_resets
CROSSING_FAULT := $(RESETS_BUILD)/crossing_own_reset
RESTART_FAULT  := $(RESETS_BUILD)/crossing_restart_term
export RESETS_BUILD

crossing-own-reset:
	rm -rf $(CROSSING_FAULT)
	mkdir -p $(CROSSING_FAULT)
	cp -r rtl $(CROSSING_FAULT)/
	patch -d $(CROSSING_FAULT) -p1 --no-backup-if-mismatch --quiet < tests/faults/crossing_own_reset.patch
	@missed=""; \
	tests/unit/run_crossing.sh $(CROSSING_FAULT)/rtl $(CROSSING_FAULT) > $(CROSSING_FAULT)/crossing.log 2>&1 && missed=" crossing"; \
	grep -q '^ERROR' $(CROSSING_FAULT)/crossing.log || missed=" crossing"; \
	tests/unit/run_resets.sh $(CROSSING_FAULT)/rtl > $(CROSSING_FAULT)/resets.log 2>&1; \
	for case in "core_reset|block 0 after it" "ring_reset|SAT_COUNT read .* in the first ring cycle after it"; do \
		run=$${case%%|*}; \
		grep -q "^reset runs: $$run FAIL" $(CROSSING_FAULT)/resets.log && \
			grep '^ERROR' $(CROSSING_FAULT)/resets.log | grep -q "$${case#*|}" || missed="$$missed $$run"; \
	done; \
	grep -m 1 '^ERROR' $(CROSSING_FAULT)/crossing.log | cut -c 1-200; \
	grep '^ERROR' $(CROSSING_FAULT)/resets.log | grep -m 1 'block 0 after it' | cut -c 1-200; \
	grep '^ERROR' $(CROSSING_FAULT)/resets.log | grep -m 1 'in the first ring cycle after it' | cut -c 1-200; \
	if [ -n "$$missed" ]; then echo "fault crossing_own_reset: not caught by$$missed (logs in $(CROSSING_FAULT))"; exit 1; fi; \
	echo "fault crossing_own_reset: caught by the crossing's bench and both reset runs"

# The ring node's status crossing restarts its receiving side while it sees a
# core reset with the ring running, instead of in a joint reset. The patch
# plants it in a renamed copy of the crossing, so the ring master's crossings
# stay as they are. The reset run with core resets of minimum width must fail.
# It passes, because the faulty copy keeps within the bound on its age, so
# the target reports the fault as not caught.
crossing-restart-term:
	rm -rf $(RESTART_FAULT)
	mkdir -p $(RESTART_FAULT)
	cp -r rtl $(RESTART_FAULT)/
	patch -d $(RESTART_FAULT) -p1 --no-backup-if-mismatch --quiet < tests/faults/crossing_restart_term.patch
	@tests/unit/run_resets.sh $(RESTART_FAULT)/rtl > $(RESTART_FAULT)/resets.log 2>&1; \
	grep '^ERROR' $(RESTART_FAULT)/resets.log | grep -m 1 'minimum core reset' | cut -c 1-200; \
	if grep -q '^reset runs: minimum_core_reset FAIL' $(RESTART_FAULT)/resets.log && \
		grep '^ERROR' $(RESTART_FAULT)/resets.log | grep -q 'minimum core reset'; then \
		echo "fault crossing_restart_term: caught by the reset run with core resets of minimum width"; \
	else \
		echo "fault crossing_restart_term: not caught by the reset run with core resets of minimum width (log $(RESTART_FAULT)/resets.log)"; \
		exit 1; \
	fi
