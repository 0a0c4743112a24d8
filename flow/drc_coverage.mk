# DRC COVERAGE
# DRC_DRAWS lists the sign-off DRC runs of one layout as SEED=FOLDER, with
# the seed "default" for a run without --seed. An engine level also needs
# its floorplan, to sort the windows into tile, spine, channel and edge.
DRC_LEVEL     ?= $(TILE)
DRC_DRAWS     ?=
DRC_WINDOWS   ?= runs/drc_windows
DRC_FLOORPLAN ?= $(if $(findstring engine,$(DRC_LEVEL)),$(BUILD)/$(DRC_LEVEL)/floorplan/floorplan.json)

.PHONY: drc-coverage

drc-coverage:
	@test -n "$(DRC_DRAWS)" || { echo "drc coverage: no draws given, set DRC_DRAWS to SEED=FOLDER ..."; \
		echo "drc coverage: FAIL"; exit 1; }
	$(PYTHON) flow/drc_coverage.py --level $(DRC_LEVEL) --out $(DRC_WINDOWS) \
		$(if $(DRC_FLOORPLAN),--floorplan $(DRC_FLOORPLAN)) \
		$(foreach draw,$(DRC_DRAWS),--draw $(subst =, ,$(draw)))
