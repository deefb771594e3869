# Tool command lines

SYNTH_TOOL := /usr/local/bin/gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="$(SYNTH_VT)" $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(RTL_FILES)

# Layout stages through the open flow's make, run by the layout tool
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_DIR) OPENROAD_EXE=$(LAYOUT_TOOL) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Placed timing, DEF and figures from the layout database
PLACE_REPORT_COMMAND = $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/report_place.tcl
