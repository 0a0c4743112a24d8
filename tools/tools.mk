# SYNTHESIS AND LAYOUT TOOLS

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr

# $(call synthesize,LEVEL,RTL,SDC,LIBS,LEFS,DONT_USE,BLACKBOXES,RESETS,TOP)
synthesize = mkdir -p $(BUILD)/$(1)/synth && \
	env DESIGN_NAME=$(9) RTL_FILES="$(2)" SDC_FILE=$(3) LIB_FILES="$(4)" LEF_FILES="$(5)" \
	    DONT_USE="$(6)" BLACKBOXES="$(7)" RESET_INPUTS="$(8)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
	    SDC_READ_DIR=$(SDC_READ_DIR) NUM_CORES=$(NUM_CORES) \
	    REPORTS_DIR=$(BUILD)/$(1)/synth NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	$(SYNTH_EXE) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1

# The stock layout flow runs on the place-and-route tool through the flow's
# own variable.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)

# Flat timing runs a script alone in the place-and-route tool, on four threads.
timing_session = $(PNR_EXE) -no_init -no_splash -threads 4 -exit

# The integration trial routes its top in the place-and-route tool, on two
# threads.
trial_session = $(PNR_EXE) -no_init -no_splash -threads 2 -exit
