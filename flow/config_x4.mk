# Layout settings for the four-channel dinant_dmp

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/x4/flow/synth/dinant_dmp.v

# Floorplan
# Outline sized from the four-channel trial layout, 1.6:1 and 58% of the routed layout
# The core is 3275 sites by 1058 rows inside a margin of eight rows.
export DIE_AREA = 0 0 181.17 289.98
export CORE_AREA = 2.16 2.16 179.01 287.82

# Clock tree
# Balance to a window of 16 ps on the placed estimate, not 36. On the four-channel die sign-off's extraction put
# band 0's trees about 30 ps earlier against band 3's than the estimate did, and a tree balanced to 36 ps came out
# at 62.8 ps at SS and 63.3 ps at FF (24 ps gave 55.9 and 60.3 ps).
export BALANCE_WINDOW_PS = 16
