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
# The trunk's legs below the first split are equal in length, so every tap arrives together at every corner and
# no band's tree waits behind delay buffers for the farthest band. Every clock buffer and gate is SLVT, and the tree
# builder may take no other class, since a branch of another class scales differently between SS and FF.
export CLOCK_TRUNK = matched
export TREE_CLASS = SL
export TREE_DONT_USE = BUF*_ASAP7_75t_L INV*_ASAP7_75t_L CKINV*_ASAP7_75t_L
export BALANCE_WINDOW_PS = 16
export BALANCE_SRAM_BOUND = 1
# Corrections of the taps and clock gates from sign-off's extraction of the previous layout, at SS and FF
export CLOCK_OFFSETS = $(PROJECT_DIR)/flow/clock_offsets_x4.tsv

# Routing
# Hold is mended on the routed wires to 8 ps. With 3 ps, sign-off's extraction left the framer inputs 2.1 ps of
# hold at FF (x4-tree-2 run).
export ROUTED_HOLD_MARGIN = 8
