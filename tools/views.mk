# Hand-off view command lines

# Write the abstract, netlist, parasitics, timing models and constraints from the routed database
VIEWS_THREADS ?= 4
VIEWS_COMMAND = $(LAYOUT_TOOL) -threads $(VIEWS_THREADS) -exit flow/views.tcl
