# VERIFICATION
# The model's tests, the unit benches, the project's own simulation checks and
# the sign-off of the sources. Continuous integration runs them through
# tests/run_ci.py, which prints one verdict line.

.PHONY: ci ci-model ci-unit ci-checks ci-signoff-tile ci-signoff-engine ci-flow ci-feed-points ci-scan ci-equivalence ci-early

ci:
	$(PYTHON) tests/run_ci.py

ci-model:
	$(PYTHON) model/test_numerics.py
	$(PYTHON) model/test_model.py
	$(PYTHON) tests/cases/check_generated.py

ci-unit:
	tests/unit/run_lane.sh
	tests/unit/run_tile.sh
	tests/unit/run_engine.sh

ci-checks:
	tests/checks/operand_latency/run.sh
	tests/checks/accumulate_loop/run.sh
	tests/checks/four_state_reset/run.sh
	tests/checks/internal_checks/run.sh

# Mutants run from the first landing whose bench passed, and coverage from
# the RTL freeze on. An open row of signoff/pending keeps a step at OPEN,
# which passes.
ci-signoff-tile:
	signoff run signoff/mve_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tile_sources

ci-signoff-engine:
	signoff run signoff/mve_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/engine_sources

ci-flow: flow-ci

ci-feed-points: tile-floorplan
	$(MAKE) --no-print-directory check-feed-points

ci-scan: tile-place
	tests/checks/scan_shift/run.sh tile
	tests/checks/scan_shift/run.sh tile --broken; test $$? -ne 0

ci-equivalence: tile-equivalence

ci-early: tile-place engine-synth
	signoff run signoff/mve_tile.toml --early $(TILE_OUT)/3_place.def --out $(BUILD)/ci/tile_early
	signoff run signoff/mve_engine.toml --early $(BUILD)/$(ENGINE)/synth/$(ENGINE).v --out $(BUILD)/ci/engine_early

# SIGN-OFF
# Every level from its sources to GDS, ECOs included, with the placed
# databases and floorplan checks, then flat timing and the bus plan, the
# sign-off command on each level, the rest of the project's own checks and
# the hand-off views. The faults of the sign-off runs plant damage in copies
# of the placed databases and of the flat run, so those come first, and the
# IR-drop sum reads both sign-off reports, so it comes after. Each step runs
# even if an earlier one failed, so one run shows every miss, and the target
# fails if any step did.
.PHONY: signoff signoff-layouts signoff-tile signoff-engine signoff-own

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory bus-plan-check || status=1; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-engine || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory handoff handoff-ports || status=1; \
	exit $$status

signoff-layouts:
	status=0; \
	$(MAKE) --no-print-directory tile || status=1; \
	$(MAKE) --no-print-directory tile-eco || status=1; \
	$(MAKE) --no-print-directory engine || status=1; \
	exit $$status

signoff-tile: tile-place tile-abstract tile-eco tile-views
	signoff run signoff/mve_tile.toml --out $(BUILD)/signoff/mve_tile

signoff-engine: engine-place engine-eco
	signoff run signoff/mve_engine.toml --out $(BUILD)/signoff/mve_engine

signoff-own: tile-eco engine-eco
	status=0; \
	$(MAKE) --no-print-directory ci-checks || status=1; \
	tests/checks/scan_shift/run.sh tile || status=1; \
	tests/checks/scan_shift/run.sh engine || status=1; \
	$(MAKE) --no-print-directory checks-physical || status=1; \
	exit $$status
