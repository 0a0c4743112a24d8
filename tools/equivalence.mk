# EQUIVALENCE
# Each level's placed netlist is proven against its RTL with scan_en held low
# and the scan outputs left out of both designs. The engine's proof takes the
# tile at its pins, so it rests on the tile's own.

EQUIV_EXE ?= eqcheck

# $(call equivalence,LEVEL,FOLDER,LIBS)
equivalence = env SYNTH_EXE=$(SYNTH_EXE) PNR_EXE=$(PNR_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	$(PYTHON) tools/equivalence.py designs/$(1).json --database $(call results,$(1))/3_place.odb \
	--stages $(BUILD)/$(1)/synth/stages --work $(BUILD)/equivalence/$(2) \
	--remove-port scan_out --constant scan_en=0 --lib $(3)

.PHONY: tile-equivalence tile-equivalence-fault engine-equivalence

tile-equivalence: tile-place
	$(call equivalence,$(TILE),$(TILE),$(SS_LIBS) $(MACRO_LIBS))

# A copy of the placed tile with one gate changed must fail.
tile-equivalence-fault: tile-place
	$(call equivalence,$(TILE),$(TILE)_fault,$(SS_LIBS) $(MACRO_LIBS)) \
		--swap-first AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R

# The stitched chains pass the engine's own flops before tiles w0 and w2,
# which the RTL feeds from scan_in directly. The tile's proof shows that it
# ignores scan_in while scan_en is low, so those pins of every tile are tied
# low in both designs.
engine-equivalence: engine-place tile-equivalence
	$(call equivalence,$(ENGINE),$(ENGINE),$(SS_LIBS) $(TILE_VIEWS)/$(TILE)_slow.lib) \
		--blackbox $(TILE_TOP) --tie-low $(TILE_TOP):scan_in:8
