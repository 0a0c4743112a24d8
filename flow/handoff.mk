# ENGINE HAND-OFF
# The engine's views for chip integration, written from its signed layout
# (the routed database after the hold ECO) beside the tile's views. Each
# timing view is written in a session of its own, with the tile's routed view
# of the same corner linked in. HANDOFF_ROOT moves the views, their logs and
# their key elsewhere, for trials. The functional constraints are the
# level's own (ENGINE_SDC, from its design description), and the shift
# constraints are shared.
HANDOFF_ROOT ?= $(BUILD)/$(ENGINE)
HANDOFF      := $(HANDOFF_ROOT)/views
HANDOFF_WORK := $(HANDOFF_ROOT)/handoff
HANDOFF_KEY  := $(HANDOFF_ROOT)/keys/handoff.key

HANDOFF_TILE_FILES := $(TILE_HANDOFF)/$(TILE_TOP).v $(TILE_HANDOFF)/$(TILE_TOP).spef $(TILE_HANDOFF)/$(TILE_TOP).lef \
	$(foreach corner,$(VIEW_CORNERS),$(TILE_HANDOFF)/$(TILE_TOP)_$(corner).lib)
HANDOFF_INPUTS := $(addprefix $(ENGINE_ECO)/6_final.,odb def gds v spef) $(BUILD)/$(ENGINE)/floorplan/floorplan.json \
	$(ENGINE_SDC) constraints/$(ENGINE_TOP)_shift.sdc $(HANDOFF_TILE_FILES) \
	flow/handoff_view.tcl flow/engine_abstract.py flow/abstract.py flow/check_abstract.tcl

.PHONY: handoff handoff-ports
handoff: $(HANDOFF)/$(ENGINE_TOP).lef

$(HANDOFF_KEY): $(ENGINE_ECO)/6_final.gds $(TILE_HANDOFF)/$(TILE_TOP).lef FORCE
	@$(STAGE) $@ --text "$(VIEW_CORNERS) $(TIMING_SS_LIBS) $(TECH_LEF) $(CELL_LEFS)" $(HANDOFF_INPUTS)

# The abstract is moved into place last, once it has passed its check, so
# that the views are complete whenever it stands.
$(HANDOFF)/$(ENGINE_TOP).lef: $(HANDOFF_KEY)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(ENGINE_ECO)/6_final.gds $(HANDOFF)/$(ENGINE_TOP).gds
	cp $(ENGINE_ECO)/6_final.v $(HANDOFF)/$(ENGINE_TOP).v
	cp $(ENGINE_ECO)/6_final.spef $(HANDOFF)/$(ENGINE_TOP).spef
	cp $(TILE_HANDOFF)/$(TILE_TOP).v $(TILE_HANDOFF)/$(TILE_TOP).spef $(HANDOFF)/
	cp $(ENGINE_SDC) constraints/$(ENGINE_TOP)_shift.sdc $(HANDOFF)/
	grep -v set_driving_cell $(ENGINE_SDC) > $(HANDOFF_WORK)/views.sdc
	for corner in $(VIEW_CORNERS); do \
		case $$corner in slow) key=SS ;; typical) key=TT ;; fast) key=FF ;; *) echo "no libraries for $$corner"; exit 1 ;; esac; \
		env VIEW_CORNER=$$corner VIEW_LIBS="$(subst _SS_,_$${key}_,$(TIMING_SS_LIBS)) $(TILE_HANDOFF)/$(TILE_TOP)_$$corner.lib" \
			VIEW_ODB=$(ENGINE_ECO)/6_final.odb VIEW_SPEF=$(ENGINE_ECO)/6_final.spef VIEW_SDC=$(HANDOFF_WORK)/views.sdc \
			VIEW_LIB=$(HANDOFF)/$(ENGINE_TOP)_$$corner.lib $(timing_session) flow/handoff_view.tcl \
			> $(HANDOFF_WORK)/view_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/view_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/engine_abstract.py --def $(ENGINE_ECO)/6_final.def --floorplan $(BUILD)/$(ENGINE)/floorplan/floorplan.json \
		--tech-lef $(TECH_LEF) --out $(HANDOFF_WORK)/$(ENGINE_TOP).lef
	env CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(HANDOFF_WORK)/$(ENGINE_TOP).lef CHECK_LEVEL=$(ENGINE_TOP) \
		CHECK_LEFS="$(CELL_LEFS) $(TILE_HANDOFF)/$(TILE_TOP).lef" CHECK_DEF=$(ENGINE_ECO)/6_final.def \
		CHECK_FLOORPLAN=$(BUILD)/$(ENGINE)/floorplan/floorplan.json \
		openroad -no_init -no_splash -threads 1 -exit flow/check_abstract.tcl > $(HANDOFF_WORK)/check_abstract.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_WORK)/check_abstract.log; exit 1; }
	grep '^check_abstract:' $(HANDOFF_WORK)/check_abstract.log
	mv $(HANDOFF_WORK)/$(ENGINE_TOP).lef $@

# PORT TIMING OF THE HAND-OFF
# The engine's Liberty as a black box, the engine on the tile's Liberty as
# the views were written, and both levels flat, each under the functional
# constraints and from the files handed off, at the slow and fast corners.
# The model and the engine are timed once more with every budget counted
# from the clock pin, which parts the model's own error from that of the
# reference the budgets count from.
HANDOFF_PORTS := $(HANDOFF_WORK)/ports

# $(call port_session,SOURCE,CORNER,LIBS[,pin])
port_session = env PORT_SOURCE=$(1) PORT_CORNER=$(2) PORT_LIBS="$(3)" PORT_REFERENCE=$(or $(4),mean) \
	PORT_DIR=$(HANDOFF_PORTS) PORT_SDC=$(ENGINE_SDC) \
	ENGINE_NETLIST=$(HANDOFF)/$(ENGINE_TOP).v ENGINE_SPEF=$(HANDOFF)/$(ENGINE_TOP).spef \
	TILE_NETLIST=$(HANDOFF)/$(TILE_TOP).v TILE_SPEF=$(HANDOFF)/$(TILE_TOP).spef \
	$(timing_session) flow/port_timing.tcl > $(HANDOFF_PORTS)/$(1)_$(2)$(if $(4),_$(4)).log 2>&1 \
	|| { tail -n 20 $(HANDOFF_PORTS)/$(1)_$(2)$(if $(4),_$(4)).log; exit 1; }

handoff-ports: handoff
	rm -rf $(HANDOFF_PORTS)
	mkdir -p $(HANDOFF_PORTS)
	printf 'commit %s\ndate %s\n' "$$(git rev-parse --short HEAD)" "$$(date -u '+%Y-%m-%d %H:%M UTC')" > $(HANDOFF_PORTS)/run.txt
	sha256sum $(addprefix $(HANDOFF)/,$(ENGINE_TOP).v $(ENGINE_TOP).spef $(TILE_TOP).v $(TILE_TOP).spef $(ENGINE_TOP)_slow.lib $(ENGINE_TOP)_fast.lib) \
		$(TILE_HANDOFF)/$(TILE_TOP)_slow.lib $(TILE_HANDOFF)/$(TILE_TOP)_fast.lib >> $(HANDOFF_PORTS)/run.txt
	$(call port_session,model,slow,$(TIMING_SS_LIBS) $(HANDOFF)/$(ENGINE_TOP)_slow.lib)
	$(call port_session,model,slow,$(TIMING_SS_LIBS) $(HANDOFF)/$(ENGINE_TOP)_slow.lib,pin)
	$(call port_session,engine,slow,$(TIMING_SS_LIBS) $(TILE_HANDOFF)/$(TILE_TOP)_slow.lib)
	$(call port_session,engine,slow,$(TIMING_SS_LIBS) $(TILE_HANDOFF)/$(TILE_TOP)_slow.lib,pin)
	$(call port_session,flat,slow,$(TIMING_SS_LIBS) $(MACRO_LIBS))
	$(call port_session,model,fast,$(FF_LIBS) $(HANDOFF)/$(ENGINE_TOP)_fast.lib)
	$(call port_session,model,fast,$(FF_LIBS) $(HANDOFF)/$(ENGINE_TOP)_fast.lib,pin)
	$(call port_session,engine,fast,$(FF_LIBS) $(TILE_HANDOFF)/$(TILE_TOP)_fast.lib)
	$(call port_session,engine,fast,$(FF_LIBS) $(TILE_HANDOFF)/$(TILE_TOP)_fast.lib,pin)
	$(call port_session,flat,fast,$(FF_LIBS) $(MACRO_LIBS))
	$(PYTHON) flow/port_table.py --dir $(HANDOFF_PORTS) --corners slow fast --out $(HANDOFF_PORTS)/ports.csv \
		> $(HANDOFF_PORTS)/ports.rst
	cat $(HANDOFF_PORTS)/ports.rst
