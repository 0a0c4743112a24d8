# VERIFICATION
# The model's tests, the unit benches, the project's own simulation checks and
# the sign-off of the sources. Continuous integration runs them through
# tests/run_ci.py, which prints one verdict line.

.PHONY: ci ci-model ci-unit ci-checks ci-signoff-tile ci-signoff-engine ci-flow ci-scan ci-equivalence ci-early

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

# Mutants run from the first landing whose bench passed, and coverage from
# the RTL freeze on. The engine's mutants are drawn over every module, the
# tile's included, so the tile's own draw is left to the whole sign-off run
# to keep this under half an hour.
ci-signoff-tile:
	signoff run signoff/mve_tile.toml --only lock,design,bench,coverage --out $(BUILD)/ci/tile_sources

ci-signoff-engine:
	signoff run signoff/mve_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/engine_sources

ci-flow: flow-ci

ci-scan: tile-place
	tests/checks/scan_shift/run.sh tile
	tests/checks/scan_shift/run.sh tile --broken; test $$? -ne 0

ci-equivalence: tile-equivalence

ci-early: tile-place engine-synth
	signoff run signoff/mve_tile.toml --early $(TILE_OUT)/3_place.def --out $(BUILD)/ci/tile_early
	signoff run signoff/mve_engine.toml --early $(BUILD)/$(ENGINE)/synth/$(ENGINE).v --out $(BUILD)/ci/engine_early
