# Repair on extracted wires

# Mend hold and setup on the routed wires
# The earlier repairs saw estimated wires only.
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
