# CLOCK TREE
# Memory clock pins join the register tree once it stands. Port budgets and
# timing repair follow the tree, in the hook after it.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -repair_clock_nets -max_skew 25 \
	-buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# TIMING REPAIR
# The hold margin covers the gap between one SPEF at two corners here and
# flat timing at the engine.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# ROUTING
# The reserved M6 tracks are held by the floorplan's blockages.
export MIN_CLK_ROUTING_LAYER = M4

# GDS
# The memories have no layout of their own in the platform.
export GDS_ALLOW_EMPTY = fake.*
