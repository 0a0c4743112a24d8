export DESIGN_NAME     = mve_tile
export DESIGN_NICKNAME = mve_tile

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
include $(FLOW_DIR)/platform.mk

# FLOORPLAN
# The outline comes from the generated plan. Pins, reserved M6 tracks and
# macro slots are placed by the hooks, rows are cut 2.16 um around every
# macro, and the grid ends on the M5 supply pins.
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_DATA      = $(FLOORPLAN_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/mve_tile/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/mve_tile/macros.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/mve_tile/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/mve_tile/macro_vias.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# PLACEMENT
export PLACE_DENSITY         = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mve_tile/place.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl

# CLOCK TREE, ROUTING AND GDS
include $(FLOW_DIR)/mve_tile/back_end.mk
