# CLOCK TREE
# The tree builder reads each tile's insertion delay from its timing view and
# clocks the tile pins that much ahead of the engine's own registers. Port
# budgets and timing repair follow the tree, in the hook after it.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -repair_clock_nets -max_skew 25 \
	-buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# ROUTING
# M7 is blocked over the tiles but for the power columns, by the floorplan.
export MIN_CLK_ROUTING_LAYER = M4

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/mve_engine/final_report.tcl

# GDS
# The tile's own GDS is merged in. Its memories have no layout in the
# platform.
export ADDITIONAL_GDS  = $(TILE_VIEWS)/mve_tile.gds
export GDS_ALLOW_EMPTY = fake.*
