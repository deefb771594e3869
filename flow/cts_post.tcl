# Clock balance, port budgets and repair after the tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the instance that drives a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Balance the tree
report_clock_latency
source [file join [file dirname [info script]] clock_balance.tcl]

# Lift the tree's bar on other threshold classes
if {[info exists ::env(TREE_DONT_USE)]} {
    unset_dont_use [get_lib_cells $::env(TREE_DONT_USE)]
}

# Give each analyzer output a driver of its own
# The inverter after an output register also feeds the checker inside the slice. Hold repair towards the checker
# then put its buffers in front of that shared inverter, and they cost the port path up to 150 ps at SS. A copy of
# the inverter for the output buffer alone keeps those buffers off the port path.
set port_drivers 0
foreach port [get_ports {tx_*}] {
    set port_net [$block findNet [get_name $port]]
    if {$port_net eq "NULL"} continue
    set output_buffer [driver_of $port_net]
    if {$output_buffer eq "NULL" || ![string match BUF* [[$output_buffer getMaster] getName]]} continue
    set buffer_input [$output_buffer findITerm A]
    set shared_net [$buffer_input getNet]
    set shared [driver_of $shared_net]
    if {$shared eq "NULL" || [llength [$shared_net getITerms]] < 3
        || ![regexp {^(INV|BUF)} [[$shared getMaster] getName]]} continue
    set copy [odb::dbInst_create $block [$shared getMaster] port_driver_$port_drivers]
    lassign [$shared getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$shared findITerm A] getNet]
    set net [odb::dbNet_create $block port_drive_$port_drivers]
    [$copy findITerm Y] connect $net
    $buffer_input disconnect
    $buffer_input connect $net
    incr port_drivers
}
puts "cts: $port_drivers analyzer outputs given a driver of their own"

# Repair slew on the scan nets in shift mode
# Functional mode holds scan_in and scan_en constant, and a constant net has no slew, so no repair so far has seen
# them. A chain's first flip-flop can stand 250 um from its input buffer, and sign-off measured 0.35 ns there. The
# shift SDC is read over the functional one, as for the hold repair below, so the functional settings on the scan
# ports are taken back first.
unset_case_analysis [get_ports {scan_in[*] scan_en}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Let hold repair use the kit's hold buffers
# They give about twice the delay of a BUFx2 for less area, and the platform's bar on its weakest cells also covers them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Repair setup and hold at both corners
repair_timing_helper
set functional_setup [worst_slack -max]
set functional_hold [worst_slack -min]

# Repair hold in shift mode
# Shift mode times the scan inputs and scan_en, which functional mode holds at 0, so the first SI pin of each chain
# and the SE and TE pins are checked only here. Its SDC is read over the functional one, so the functional-only
# settings on the scan ports are taken back first.
unset_case_analysis [get_ports {scan_in[*] scan_en}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: shift mode before repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Limit the repair to the paths from the scan ports
# These hold exceptions live only in this session and are never written out. The register and other port paths
# are the same as in functional mode, where they were repaired already, and a wider margin on them cost about 2,700
# buffers and 11 ps of functional setup.
set other_inputs {}
foreach port [all_inputs] {
    if {![string match scan_* [get_name $port]] && ![string match clk_* [get_name $port]]} {
        lappend other_inputs $port
    }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
unset_path_exceptions -hold -from [all_registers]
unset_path_exceptions -hold -from $other_inputs
puts "cts: shift mode after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Return to functional mode and compare
# Hold counts as worse only below the repair's own margin, because a hold buffer on a scan input can take a few
# tenths of a picosecond from a functional path that still keeps that margin. Setup may lose up to 1 ps for the
# same reason: the buffer loads the previous flip-flop's output, which also drives its functional logic.
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: functional setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" [worst_slack -max] $functional_setup \
    [worst_slack -min] $functional_hold]
if {[worst_slack -max] < $functional_setup - 1.0
    || [worst_slack -min] < min($functional_hold, $::env(HOLD_SLACK_MARGIN)) - 0.1} {
    error "cts: the shift-mode hold repair made functional timing worse"
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
check_placement -verbose
report_clock_latency
report_worst_slack -max
report_worst_slack -min
