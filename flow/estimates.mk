# PATH CLASSES
# The worst setup path of each class of the plan, from a saved stage
# (CLASS_SOURCE, 3_place by default, of the variant CLASS_VARIANT).
CLASS_SOURCE  ?= 3_place
CLASS_VARIANT ?= base

.PHONY: tile-classes engine-classes
tile-classes:
	$(call flow,$(TILE)) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=$(CLASS_SOURCE)_classes CLASS_SOURCE=$(CLASS_SOURCE) FLOW_VARIANT=$(CLASS_VARIANT)

engine-classes:
	$(call flow,$(ENGINE),$(if $(filter 3_place,$(CLASS_SOURCE)),$(TILE_VIEWS),$(TILE_HANDOFF))) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=$(CLASS_SOURCE)_classes CLASS_SOURCE=$(CLASS_SOURCE) FLOW_VARIANT=$(CLASS_VARIANT)

# POWER AT PLACEMENT
# Power at a default activity, from which the IR-drop estimate of a placed
# level is scaled.
POWER_SOURCE ?= 3_place

.PHONY: tile-power engine-power
tile-power:
	$(call flow,$(TILE)) run RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=$(POWER_SOURCE)_power POWER_SOURCE=$(POWER_SOURCE)

engine-power:
	$(call flow,$(ENGINE),$(TILE_VIEWS)) run RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=$(POWER_SOURCE)_power POWER_SOURCE=$(POWER_SOURCE)

