# Layout settings from the clock tree on

# The settings of the floorplan and placement, the four-channel ones where LAYOUT_CONFIG names them
include $(dir $(lastword $(MAKEFILE_LIST)))$(notdir $(or $(LAYOUT_CONFIG),config.mk))

# Clock tree
# The trunk hook builds the core clock's trunk and hands the tree builder the tap and gated nets. Repair waits for
# the post-tree hook, which reads the constraints again so that the port budgets follow the tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 5
# Repair setup to 15 ps at global route, because routing moved the counter carry paths by up to 7 ps either way.
export SETUP_SLACK_MARGIN = 15
# Repair slew to 10% under the limit, because sign-off's extraction put two scan-enable pins 1% over it.
export SLEW_MARGIN = 10
# Shift mode mends hold from the scan inputs after the tree and again on the routed wires. On the routed wires the
# margin is as wide as after the tree, because the repair's estimate of its own new wires was 8 ps early against the
# final extraction (scan_in[21], 11.4 against 3.5 ps with a margin of 8).
export SHIFT_HOLD_MARGIN = 15
export SHIFT_ROUTED_HOLD_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_pre.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
