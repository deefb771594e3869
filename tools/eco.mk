# ECO command lines

# Synthesis of a layout patch, one module a call
ECO_PATCH_COMMAND = PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_TOOL) tools/eco_synth.tcl

# The ECO stage on the routed database, run by the layout tool
ECO_COMMAND = $(LAYOUT_TOOL) -threads $(THREADS) -exit
