# Every target damages a built file in place. Run them only in a throw-away
# copy of the project, as the sign-off faults check does.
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
	channel-cell wire-m7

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
