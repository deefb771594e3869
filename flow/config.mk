# Layout settings for dinant_dmp

# Design
export PLATFORM = asap7
export DESIGN_NAME = dinant_dmp
export DESIGN_NICKNAME = dinant_dmp
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/dinant_dmp.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries and corners
# LVT gives the flip-flops, clock buffers and fill, SLVT the critical paths. RVT is loaded for a swap by slack
# after routing, where it saves leakage, and the Makefile bars it until then.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Threads
export NUM_CORES = 8

# Floorplan
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export TARGET_UTILIZATION = 58
export ASPECT_RATIO = 1.6
# Outline fixed at RTL freeze, 1.6:1 and sized for 58% of the routed layout
# The core is 2863 sites by 926 rows inside a margin of eight rows.
export DIE_AREA = 0 0 158.922 254.340
export CORE_AREA = 2.16 2.16 156.762 252.18
# South strip, fixed with the outline so that the bands and their pins stay in place
export STRIP_ROWS = 40

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
# Three M4 or M5 tracks between neighbouring pins
export PIN_PITCH = 0.144
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
