# IR-DROP FEED POINTS
# The [power] sources of both sign-off configurations are generated from the
# floorplan settings and the outlines. The engine's plan needs no netlist, so
# it is derived here from the tile's, beside the engine's own build.
FEED_POINTS        := $(BUILD)/feed_points$(LEVEL_SUFFIX)
FEED_TILE_PLAN     := $(BUILD)/$(TILE)/floorplan/floorplan.json
FEED_ENGINE_PLAN   := $(FEED_POINTS)/$(ENGINE)/floorplan.json
FEED_TILE_CONFIG   ?= signoff/$(TILE).toml
FEED_ENGINE_CONFIG ?= signoff/$(ENGINE).toml
PLAN_ENGINE        ?= $(ENGINE)

feed_points = $(PYTHON) flow/feed_points.py --settings flow/floorplan.toml \
	--tile-floorplan $(FEED_TILE_PLAN) --engine-floorplan $(FEED_ENGINE_PLAN) \
	--tile-config $(FEED_TILE_CONFIG) --engine-config $(FEED_ENGINE_CONFIG)

.PHONY: feed-points feed-points-plan check-feed-points

# The tile's plan is left to the tile's floorplan stage, so that neither
# target can start the layout flow.
feed-points-plan:
	@test -f $(FEED_TILE_PLAN) || { echo "feed points: no $(FEED_TILE_PLAN), make tile-floorplan first"; \
		echo "feed points: FAIL"; exit 1; }
	$(PYTHON) flow/floorplan.py $(PLAN_ENGINE) --settings flow/floorplan.toml \
		--tile-floorplan $(FEED_TILE_PLAN) --out $(FEED_POINTS)/$(ENGINE)

feed-points: feed-points-plan
	$(feed_points)

# The lists are written into copies, and the committed files are left alone.
check-feed-points: feed-points-plan
	rm -rf $(FEED_POINTS)/check
	$(feed_points) --check $(FEED_POINTS)/check
