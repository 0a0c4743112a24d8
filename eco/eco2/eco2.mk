# ECO 2
# The patches of ECO 2 apply to a copy of the spare base's sources, from
# which the ECO 2 levels are built and tested. The spare base's own copy
# stays as it is, since its layout is the start of the ECO.
ECO2_SRC     := $(BUILD)/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied

$(BUILD)/eco2/keys/sources.key: FORCE
	@$(STAGE) $@ $(ECO1_PATCHES) $(SPARE_PATCHES) $(ECO2_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name "*.pyc" | sort)

$(ECO2_SRC)/applied: $(BUILD)/eco2/keys/sources.key $(SPARE_SRC)/applied
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/model $(SPARE_SRC)/tests $(ECO2_SRC)/
	find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
		patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@
