# Timing, clock tree and cell mix of a saved stage

set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set report_dir $::env(STAGE_REPORT_DIR)
file mkdir $report_dir

# Read one corner
# Each corner is timed in a session of its own, as sign-off does.
set corner $::env(STAGE_CORNER)
set speed [dict get {slow SS fast FF} $corner]
foreach flavour {LVT SLVT RVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${speed}_nldm_2\[12\]*.lib*] {
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(STAGE_DB)

# Take the mode's constraints again with the tree built
set mode $::env(STAGE_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Estimate or extract the wires
# Placed and tree stages use the M5 clock wire estimate, routed stages the extraction rules. Without -for_timing
# the extraction does not reach the timer, and the clock latency came out 100 ps short of sign-off's at SS.
if {[string match *route* $stage] || $stage eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Summarize setup, hold and the clock tree
set summary [open $report_dir/summary_${stage}_${mode}_$corner.txt w]
puts $summary [format "%s %s %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" $stage $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Return the late rising arrival at a clock pin, or an empty string
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# Clock arrival at the flip-flops and SRAMs of each clock
foreach clock {clk_core clk_reg} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend registers $arrival
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {wclk rclk} {
            set pin [get_pins [$inst getName]/$name]
            set arrival [clock_arrival $pin]
            if {$arrival ne "" && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend macros $arrival
            }
        }
    }
    set registers [lsort -real $registers]
    set line [format "%s %s %s: %d flip-flops %.1f to %.1f ps (window %.1f ps)" $stage $clock $corner \
        [llength $registers] [lindex $registers 0] [lindex $registers end] \
        [expr {[lindex $registers end] - [lindex $registers 0]}]]
    if {[llength $macros]} {
        set macros [lsort -real $macros]
        append line [format ", %d SRAM clock pins %.1f to %.1f ps, all within %.1f ps" [llength $macros] \
            [lindex $macros 0] [lindex $macros end] \
            [expr {max([lindex $registers end], [lindex $macros end]) - min([lindex $registers 0], [lindex $macros 0])}]]
    }
    puts $summary $line
}
close $summary
report_clock_skew > $report_dir/${stage}_${mode}_skew_$corner.rpt
report_clock_latency > $report_dir/${stage}_${mode}_latency_$corner.rpt
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $report_dir/${stage}_${mode}_${corner}_$delay.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_${mode}_${corner}_electrical.rpt

# Count area by kind of cell
# Hold buffers carry the repair's hold prefix, and tap, fill and decap cells are left out of the cell count.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr holds
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $report_dir/summary_${stage}_${mode}_$corner.txt a]
puts $summary [format "%s area: cells %.1f um2, macros %.1f um2, design %.1f um2, utilization %.1f%%" $stage \
    $cell_area $macro_area [expr {$cell_area + $macro_area}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%s cells: %d, SLVT %d (%.1f%%), hold buffers %d of %.1f um2 (%.2f%% of cell area)" $stage \
    $cells $slvt [expr {100.0 * $slvt / $cells}] $holds $hold_area [expr {100 * $hold_area / $cell_area}]]
close $summary
