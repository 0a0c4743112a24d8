# SPARE CELL CHECK
# Every spare cluster of the placement record must stand in the DEF near its
# planned place, with its pins on the spare rule, and the tile's revision
# cells must stand side by side with the chosen one of each bit driving the
# read logic. At an ECO level, the spares of the ECO's record are held to
# that record instead. The check reads the DEF and record as they stand and
# builds nothing, so a missing DEF fails it.
SPARE_CHECK_DEF      ?= $(TILE_OUT)/3_place.def
SPARE_CHECK_RECORD   ?= $(BUILD)/$(TILE)/spares.json
SPARE_CHECK_LEFS     ?= $(CELL_LEFS) $(MACRO_LEFS)
SPARE_CHECK_REVISION ?= $(if $(filter 2,$(ECO)),2,1)
SPARE_CHECK_USED     ?=

# $(call check_spares,DEF,RECORD,LEFS)
check_spares = $(PYTHON) flow/check_spares.py --def $(1) --record $(2) --settings flow/floorplan.toml \
	--lef $(3) --revision $(SPARE_CHECK_REVISION) $(if $(SPARE_CHECK_USED),--used $(SPARE_CHECK_USED))

spare_levels = $(if $(filter 1,$(SPARE))$(filter 2,$(ECO)),,$(error $(1) takes LANES=4 SPARE=1 or LANES=4 ECO=2))

.PHONY: check-spares check-spares-engine check-spares-faults
check-spares:
	$(call spare_levels,check-spares)
	$(call check_spares,$(SPARE_CHECK_DEF),$(SPARE_CHECK_RECORD),$(SPARE_CHECK_LEFS))

# The engine's DEF names the tile by its abstract.
SPARE_CHECK_ENGINE_DEF    ?= $(ENGINE_OUT)/3_place.def
SPARE_CHECK_ENGINE_RECORD ?= $(BUILD)/$(ENGINE)/spares.json
SPARE_CHECK_ENGINE_LEFS   ?= $(CELL_LEFS) $(TILE_VIEWS)/$(TILE_TOP).lef

check-spares-engine:
	$(call spare_levels,check-spares-engine)
	$(call check_spares,$(SPARE_CHECK_ENGINE_DEF),$(SPARE_CHECK_ENGINE_RECORD),$(SPARE_CHECK_ENGINE_LEFS))

# FAULTS
# The check must fail on each damaged copy of the DEF, and name the damage:
# a spare moved by 20 um, a spare input taken off its net, a spare deleted
# with its pins, and a revision cell deleted with its pin. The spare is the
# first of the record's first cluster after its tie. The revision cell is
# the unloaded one of bit 1, which the flow's dead-logic removal would take.
SPARE_FAULTS         := $(BUILD)/$(TILE)/spare_faults
SPARE_FAULT_CELL     ?= $(shell $(PYTHON) -c 'import json, sys; cluster = json.load(open(sys.argv[1]))["clusters"][0]; \
	print(next(cell for cell in cluster["cells"] if cell != cluster["tie"]))' $(SPARE_CHECK_RECORD) 2> /dev/null)
SPARE_FAULT_PIN      ?= A
SPARE_FAULT_REVISION ?= u_ring_node.u_revision_cells.g_bit[1].u_high

# $(call damage_def,ACTION,CELL,PIN,OUT): ACTION is move, float (take PIN
# off its net) or delete (the component and all its pins).
damage_def = awk -v action=$(1) -v cell='$(2)' -v pin='$(3)' \
	'function plain(name) { gsub(/\\/, "", name); return name } \
	$$1 == "UNITS" { shift = 20 * $$4 } \
	$$1 == "COMPONENTS" { section = "components"; if (action == "delete") $$0 = "COMPONENTS " ($$2 - 1) " ;" } \
	$$1 == "NETS" { section = "nets" } \
	$$1 == "END" { section = "" } \
	section == "components" && $$1 == "-" && plain($$2) == cell { \
		if (action == "delete") next; \
		if (action == "move") { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += shift; break }; $$0 = "    " $$0 } } \
	section == "nets" && action != "move" { \
		line = ""; taken = 0; \
		for (i = 1; i <= NF; i++) { \
			if ($$i == "(" && plain($$(i + 1)) == cell && (action == "delete" || $$(i + 2) == pin) && $$(i + 3) == ")") { \
				i += 3; taken = 1; continue } \
			line = line " " $$i } \
		if (taken) $$0 = "     " line } \
	{ print }' $(SPARE_CHECK_DEF) > $(4)

# $(call spare_fault,NAME,FINDING)
spare_fault = if $(call check_spares,$(SPARE_FAULTS)/$(1).def,$(SPARE_CHECK_RECORD),$(SPARE_CHECK_LEFS)) \
		> $(SPARE_FAULTS)/$(1).log 2>&1; then \
		echo "spare check: passed on the $(1) fault"; exit 1; \
	fi; \
	grep -F '$(2)' $(SPARE_FAULTS)/$(1).log && tail -n 1 $(SPARE_FAULTS)/$(1).log && \
	echo "spare check: failed as it should, on the $(1) fault"

check-spares-faults:
	$(call spare_levels,check-spares-faults)
	test -n "$(SPARE_FAULT_CELL)"
	rm -rf $(SPARE_FAULTS)
	mkdir -p $(SPARE_FAULTS)
	$(call damage_def,move,$(SPARE_FAULT_CELL),,$(SPARE_FAULTS)/moved.def)
	test "$$(diff $(SPARE_CHECK_DEF) $(SPARE_FAULTS)/moved.def | grep -c '^<')" = 1
	@$(call spare_fault,moved,spare check: moved $(SPARE_FAULT_CELL): )
	$(call damage_def,float,$(SPARE_FAULT_CELL),$(SPARE_FAULT_PIN),$(SPARE_FAULTS)/floating.def)
	test "$$(diff $(SPARE_CHECK_DEF) $(SPARE_FAULTS)/floating.def | grep -c '^<')" = 1
	@$(call spare_fault,floating,spare check: floating $(SPARE_FAULT_CELL): input $(SPARE_FAULT_PIN) is unconnected)
	$(call damage_def,delete,$(SPARE_FAULT_CELL),,$(SPARE_FAULTS)/missing.def)
	! cmp -s $(SPARE_CHECK_DEF) $(SPARE_FAULTS)/missing.def
	@$(call spare_fault,missing,spare check: missing $(SPARE_FAULT_CELL): )
	$(call damage_def,delete,$(SPARE_FAULT_REVISION),,$(SPARE_FAULTS)/revision.def)
	! cmp -s $(SPARE_CHECK_DEF) $(SPARE_FAULTS)/revision.def
	@$(call spare_fault,revision,spare check: revision $(SPARE_FAULT_REVISION): revision cell is not in the DEF)
