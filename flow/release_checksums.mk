# RELEASED LAYOUTS
# The netlist, DEF and SPEF of each level of release 1.3, after its hold ECO
# or ECO 1's stage, against the checksums of its last whole sign-off run. A
# release's own checksums are those of the list at its tag.
# make release-checksums-write writes the list from a build that holds them.
RELEASE_CHECKSUMS := runs/release_checksums.sha256
RELEASED_LEVELS   := mve_tile mve_engine mve_tile_l4 mve_engine_l4 mve_tile_l4_eco1 mve_engine_l4_eco1 \
	mve_tile_l4_1ghz mve_engine_l4_1ghz
RELEASED_FILES    := $(foreach level,$(RELEASED_LEVELS),$(foreach kind,v def spef,$(BUILD)/$(level)/results/asap7/$(level)/eco/6_final.$(kind)))

.PHONY: release-checksums release-checksums-write release-checksums-fault
release-checksums:
	@sha256sum --check --strict $(RELEASE_CHECKSUMS) \
		&& echo "release checksums: PASS ($(words $(RELEASED_FILES)) files)" \
		|| { echo "release checksums: FAIL"; exit 1; }

release-checksums-write:
	{ echo "# Written by make release-checksums-write: the layouts of the levels of release 1.3 at their last whole sign-off run."; \
	  sha256sum $(RELEASED_FILES); } > $(RELEASE_CHECKSUMS)

# A list with one checksum changed must fail.
release-checksums-fault:
	mkdir -p $(BUILD)/release_checksums
	awk '!done && /^[0-9a-f]/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' \
		$(RELEASE_CHECKSUMS) > $(BUILD)/release_checksums/changed.sha256
	! $(MAKE) --no-print-directory release-checksums RELEASE_CHECKSUMS=$(BUILD)/release_checksums/changed.sha256
	@echo "release checksums: failed as it should, on a changed checksum"
