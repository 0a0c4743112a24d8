export DESIGN_NAME     = mve_engine
export DESIGN_NICKNAME = mve_engine

MACRO_LEFS = $(TILE_VIEWS)/mve_tile.lef
MACRO_LIBS =
include $(FLOW_DIR)/platform.mk
export SLOW_LIB_FILES += $(TILE_VIEWS)/mve_tile_slow.lib
export FAST_LIB_FILES += $(TILE_VIEWS)/mve_tile_fast.lib
export ADDITIONAL_LIBS = $(TILE_VIEWS)/mve_tile_slow.lib

# FLOORPLAN
# Tiles and the M7 keep-outs over the tiles come from the generated plan. The grid runs from the cell rails to an M8 and M9 mesh.
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_DATA     = $(FLOORPLAN_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/mve_engine/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 2.16
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)/mve_engine/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/mve_engine/keepouts.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/mve_engine/ports.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M3 M5
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY         = 0.75
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mve_engine/place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/mve_engine/channels.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_repair.tcl

# CLOCK TREE, ROUTING AND GDS
include $(FLOW_DIR)/mve_engine/back_end.mk
