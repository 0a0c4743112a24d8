# VERIFICATION
# The model's tests, the unit benches, the project's own simulation checks and
# the sign-off of the sources. Continuous integration runs them through
# tests/run_ci.py, which prints one verdict line.

.PHONY: ci ci-model ci-unit ci-checks ci-signoff-tile ci-signoff-engine ci-flow ci-feed-points ci-scan ci-equivalence ci-early \
	ci-checks-l4 ci-signoff-l4 ci-flow-l4 ci-checks-eco1 ci-signoff-eco1 ci-signoff-grade ci-flow-grade ci-early-grade early-signoff \
	ci-signoff-spare ci-flow-spare ci-early-spare ci-checks-eco2 ci-signoff-eco2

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
	LANES=4 tests/unit/run_engine.sh
	$(MAKE) --no-print-directory -f tests/faults/faults.mk crossing-own-reset

ci-checks:
	tests/checks/operand_latency/run.sh
	tests/checks/accumulate_loop/run.sh
	tests/checks/four_state_reset/run.sh
	tests/checks/internal_checks/run.sh
	tests/unit/run_resets.sh

# Mutants run from the first landing whose bench passed, and coverage from
# the RTL freeze on. An open row of signoff/pending keeps a step at OPEN,
# which passes.
ci-signoff-tile:
	signoff run signoff/mve_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tile_sources

ci-signoff-engine:
	signoff run signoff/mve_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/engine_sources

# The 4-lane derivative shares every RTL file but the package with the
# release. Mutants are drawn from the text of the RTL, so they are the
# release's and are left to its steps. Coverage is run again, because the
# package changes which arms the cases reach.
ci-checks-l4: checks-simulation-l4

ci-signoff-l4:
	status=0; \
	signoff run signoff/mve_tile_l4.toml -j 4 --only lock,design,bench,coverage --out $(BUILD)/ci/tile_l4_sources || status=1; \
	signoff run signoff/mve_engine_l4.toml -j 4 --only lock,design,bench,coverage --out $(BUILD)/ci/engine_l4_sources || status=1; \
	exit $$status

# ECO 1 is built and tested from a copy of the sources with its patches
# applied, which is made first.
ci-checks-eco1: eco1-cases-check
	$(MAKE) --no-print-directory LANES=4 ECO=1 checks-simulation

ci-signoff-eco1: eco1-sources
	status=0; \
	signoff run signoff/mve_tile_l4_eco1.toml -j 4 --only lock,design,bench --out $(BUILD)/ci/tile_l4_eco1_sources || status=1; \
	signoff run signoff/mve_engine_l4_eco1.toml -j 4 --only lock,design,bench --out $(BUILD)/ci/engine_l4_eco1_sources || status=1; \
	exit $$status

# The speed grade is built from a patched copy of its own, made first. Its
# tile takes the derivative tile's floorplan, so CI runs its layout steps
# after ci-flow-l4, in the same lane.
CI_SIGNOFF_JOBS ?= 4

ci-signoff-grade: grade-sources
	status=0; \
	signoff run signoff/mve_tile_l4_1ghz.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/tile_l4_1ghz_sources || status=1; \
	signoff run signoff/mve_engine_l4_1ghz.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/engine_l4_1ghz_sources || status=1; \
	$(MAKE) --no-print-directory LANES=4 GRADE=1ghz reset-runs || status=1; \
	exit $$status

ci-flow-grade:
	$(MAKE) --no-print-directory LANES=4 GRADE=1ghz flow-ci

ci-early-grade:
	$(MAKE) --no-print-directory LANES=4 GRADE=1ghz early-signoff

# The spare base is built from a patched copy of its own too, and its tile
# takes the derivative tile's floorplan. Its placed tile is held to the
# floorplan and to the spare rule, and the spare check's faults run on it.
ci-signoff-spare: spare-sources
	status=0; \
	signoff run signoff/mve_tile_l4_spare.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/tile_l4_spare_sources || status=1; \
	signoff run signoff/mve_engine_l4_spare.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/engine_l4_spare_sources || status=1; \
	$(MAKE) --no-print-directory LANES=4 SPARE=1 reset-runs || status=1; \
	exit $$status

ci-flow-spare:
	$(MAKE) --no-print-directory LANES=4 SPARE=1 flow-ci check-spares check-spares-faults

ci-early-spare:
	$(MAKE) --no-print-directory LANES=4 SPARE=1 early-signoff

# ECO 2 is tested on the spare base's copy with its patches.
ci-checks-eco2: eco2-sources
	$(MAKE) --no-print-directory LANES=4 ECO=2 checks-simulation

ci-signoff-eco2: eco2-sources
	status=0; \
	signoff run signoff/mve_tile_l4_eco2.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/tile_l4_eco2_sources || status=1; \
	signoff run signoff/mve_engine_l4_eco2.toml -j $(CI_SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/ci/engine_l4_eco2_sources || status=1; \
	exit $$status

ci-flow: flow-ci

ci-flow-l4:
	$(MAKE) --no-print-directory LANES=4 flow-ci

ci-feed-points: tile-floorplan
	$(MAKE) --no-print-directory check-feed-points

ci-scan: tile-place
	tests/checks/scan_shift/run.sh tile
	tests/checks/scan_shift/run.sh tile --broken; test $$? -ne 0

ci-equivalence: tile-equivalence

ci-early: tile-place engine-synth
	signoff run signoff/mve_tile.toml --early $(TILE_OUT)/3_place.def --out $(BUILD)/ci/tile_early
	signoff run signoff/mve_engine.toml --early $(BUILD)/$(ENGINE)/synth/$(ENGINE).v --out $(BUILD)/ci/engine_early

# The same for the levels that LANES, ECO and GRADE select.
early-signoff: tile-place engine-synth
	signoff run signoff/$(TILE).toml --early $(TILE_OUT)/3_place.def --out $(BUILD)/ci/$(TILE)_early
	signoff run signoff/$(ENGINE).toml --early $(BUILD)/$(ENGINE)/synth/$(ENGINE).v --out $(BUILD)/ci/$(ENGINE)_early

# SIGN-OFF
# Both configurations, release 1.0 and then the 4-lane derivative, then
# ECO 1 on the derivative's routed layouts, and last the speed grade of
# 1.0 GHz, so that the released levels are built and judged first. Each is
# taken from its sources to GDS with its ECOs, its placed databases and
# floorplan checks, flat timing and the bus plan, the sign-off command on
# each level, the rest of the project's own checks, the hand-off views and
# the integration trial of the engine's abstract. ECO 1's tile views and the
# grade's engine views are compared with those they replace, and the
# released levels' layouts with their release checksums. The faults of
# the sign-off runs plant damage in copies of the placed databases and of
# the flat run, so those come first, and the IR-drop sum reads both sign-off
# reports, so it comes after. Each step runs even if an earlier one failed,
# so one run shows every miss, and the target fails if any step did.
.PHONY: signoff signoff-configuration signoff-layouts signoff-tile signoff-engine signoff-own

signoff:
	status=0; \
	$(MAKE) --no-print-directory LANES=3 signoff-configuration || status=1; \
	$(MAKE) --no-print-directory LANES=4 signoff-configuration || status=1; \
	$(MAKE) --no-print-directory LANES=4 ECO=1 signoff-configuration || status=1; \
	$(MAKE) --no-print-directory LANES=4 GRADE=1ghz signoff-configuration || status=1; \
	$(MAKE) --no-print-directory LANES=4 SPARE=1 signoff-configuration || status=1; \
	$(MAKE) --no-print-directory LANES=4 ECO=2 signoff-configuration || status=1; \
	$(MAKE) --no-print-directory release-checksums release-checksums-fault || status=1; \
	exit $$status

signoff-configuration:
	status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory flat-timing-fault || status=1; \
	$(MAKE) --no-print-directory bus-plan-check || status=1; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-engine || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	$(MAKE) --no-print-directory handoff handoff-ports || status=1; \
	$(MAKE) --no-print-directory integration-trial || status=1; \
	$(MAKE) --no-print-directory integration-trial-fault || status=1; \
	$(if $(filter 1 2,$(ECO)),$(MAKE) --no-print-directory compare-views compare-views-fault compare-handoff || status=1;) \
	$(if $(filter 1ghz,$(GRADE))$(filter 1,$(SPARE)),$(MAKE) --no-print-directory compare-engine-views compare-engine-views-fault || status=1;) \
	exit $$status

# The levels of ECO 1 are made from the derivative's routed layouts by the
# ECO stage, in this order, and neither level runs its flow from synthesis.
# The speed grade is laid out anew from synthesis, as the derivative is.
ifeq ($(ECO),1)
SIGNOFF_LAYOUTS := tile-eco tile-views engine-eco
SIGNOFF_TILE    := tile-synth tile-eco tile-views
SIGNOFF_ENGINE  := eco1-sources tile-views engine-eco
else ifeq ($(ECO),2)
SIGNOFF_LAYOUTS := spare-checksums spare-checksums-fault tile-eco tile-views engine-eco
SIGNOFF_TILE    := tile-synth tile-eco tile-views
SIGNOFF_ENGINE  := eco2-sources tile-views engine-eco
else
SIGNOFF_LAYOUTS := tile tile-eco engine
SIGNOFF_TILE    := tile-place tile-abstract tile-eco tile-views
SIGNOFF_ENGINE  := engine-place engine-eco
endif

signoff-layouts:
	status=0; \
	for target in $(SIGNOFF_LAYOUTS); do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# RELEASE=1 runs each level under the release bars, where nothing may be
# open, in place of an ordinary run.
SIGNOFF_OPTIONS := $(if $(filter 1,$(RELEASE)),--release)

signoff-tile: $(SIGNOFF_TILE)
	signoff run signoff/$(TILE).toml $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(TILE)

signoff-engine: $(SIGNOFF_ENGINE)
	signoff run signoff/$(ENGINE).toml $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(ENGINE)

signoff-own: tile-eco $(if $(filter 1 2,$(ECO)),tile-views) engine-eco
	status=0; \
	$(MAKE) --no-print-directory checks-simulation || status=1; \
	LANES=$(LANES) ECO=$(ECO)$(if $(GRADE), GRADE=$(GRADE))$(if $(SPARE), SPARE=$(SPARE)) tests/checks/scan_shift/run.sh tile || status=1; \
	LANES=$(LANES) ECO=$(ECO)$(if $(GRADE), GRADE=$(GRADE))$(if $(SPARE), SPARE=$(SPARE)) tests/checks/scan_shift/run.sh engine || status=1; \
	$(MAKE) --no-print-directory checks-physical || status=1; \
	$(if $(filter 1,$(SPARE)),$(MAKE) --no-print-directory spare-checks || status=1;) \
	$(if $(filter 1,$(ECO)),$(MAKE) --no-print-directory eco1-engine-unchanged eco1-engine-unchanged-fault || status=1;) \
	$(if $(filter 2,$(ECO)),$(MAKE) --no-print-directory eco2-engine-unchanged eco2-engine-unchanged-fault eco2-layout-check eco2-spare-check || status=1;) \
	exit $$status

# PROOFS
# The derivative tile's three control-draw mutant survivors, each proved
# equal to the RTL by k-induction under the specification's rules, and each
# proof seen to fail on a fault that the ports show. About 25 minutes on 4
# threads, outside CI.
.PHONY: proofs
proofs:
	tests/proofs/run.sh
