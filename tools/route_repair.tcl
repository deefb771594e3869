# Repair on extracted wires

# Read the constraints on the routed wires
# The port budgets' reference register is picked anew on the extracted clock, as sign-off picks it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

# Mend hold and setup on the routed wires
# The earlier repairs saw estimated wires only. The margin is 3 ps unless the settings give ROUTED_HOLD_MARGIN.
set_dont_use $::env(DONT_USE_CELLS)
set routed_hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 3}]
repair_routed_timing -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min

# Mend hold from the scan ports in shift mode
# The placement estimate of these paths ran up to 65 ps slower than the routed wires, so the tree's repair missed
# some of them. Shift mode's SDC is read over the functional one after its scan-port settings are taken back, and
# hold exceptions held in this session alone keep the repair to the paths from scan_in and scan_en. Slew is repaired
# here too, because the scan_en tree is constant in functional mode and its routed slew is judged only in this mode.
unset_case_analysis [get_ports {scan_in[*] scan_en}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set other_inputs {}
foreach port [all_inputs] {
    if {![string match scan_* [get_name $port]] && ![string match clk_* [get_name $port]]} {
        lappend other_inputs $port
    }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
repair_routed_timing -hold_margin $::env(SHIFT_ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
unset_path_exceptions -hold -from [all_registers]
unset_path_exceptions -hold -from $other_inputs
report_worst_slack -min

# Confirm functional timing on extracted wires
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
