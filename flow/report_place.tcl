# Placed timing, DEF and chain list

set placed_dir $::env(PLACED_DIR)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)

# Read both corners
define_corners slow fast
foreach corner {slow fast} {
    set speed [dict get {slow SS fast FF} $corner]
    foreach flavour {LVT SLVT RVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${speed}_nldm_2\[12\]*.lib*] {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(PLACED_DB)

# Record each object query in the constraints that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [sdc_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc
foreach query $queries {
    rename $query {}
    rename sdc_$query $query
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
set summary [open $placed_dir/summary_$mode.txt w]
foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $placed_dir/${mode}_${corner}_$delay.rpt
    puts $summary [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $corner \
        [dict get {max setup min hold} $delay] [worst_slack -$delay -corner $corner] \
        [total_negative_slack -$delay -corner $corner]]
    foreach path [lrange [find_timing_paths -corner $corner -path_delay $delay -group_path_count 5 -sort_by_slack] 0 4] {
        puts $summary [format "  %-60s %-60s %8.1f" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}

# Report the macro clock gates' enables beside the macro pins that they clock
# The clocks are ideal here, so a gate's enable is judged at the macro pins' edge; the gate's own delay comes off
# its budget only once the tree is built.
if {$mode eq "func"} {
    foreach {label pattern} {"read gate enable" *.u_read_gate.u_icg/ENA "macro ren_in" *.u_macro/ren_in \
        "write gate enable" *.u_write_gate.u_icg/ENA "macro wen_in" *.u_macro/wen_in} {
        set pins [get_pins $pattern]
        if {![llength $pins]} {
            error "report: no $label pins"
        }
        set worst 1e30
        foreach pin $pins {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
        puts $summary [format "func slow setup: %-18s %3d pins, worst slack %.1f ps" $label [llength $pins] $worst]
    }
}

# Check every endpoint for a timing constraint
# The reset pins are asynchronous and have no input delay, so the timer lists their synchronizers' first stages
# as unconstrained although a set_max_delay bounds them. Only an endpoint with no timed path at all counts.
check_setup -verbose -unconstrained_endpoints > $placed_dir/${mode}_check_setup.rpt
set listed {}
set reading 0
foreach line [split [read [set stream [open $placed_dir/${mode}_check_setup.rpt]]] \n] {
    if {[string match "Warning:*" $line]} {
        set reading [string match "*unconstrained endpoints*" $line]
    } elseif {$reading && [string match "  *" $line]} {
        lappend listed [string trim $line]
    }
}
close $stream
set unconstrained {}
foreach name $listed {
    set target [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    if {![llength [find_timing_paths -to $target -path_delay max]]} {
        lappend unconstrained $name
    }
}
puts $summary [format "%s constraints: %d queries match nothing, %d endpoints unconstrained, %d bounded by set_max_delay alone" \
    $mode [llength $unmatched] [llength $unconstrained] [expr {[llength $listed] - [llength $unconstrained]}]]
foreach item [concat $unmatched $unconstrained] {
    puts $summary "  $item"
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $placed_dir/${mode}_electrical.rpt
report_design_area

# Write the placed layout and netlist once, from the functional run
# The taps have no signal pins, so they stay out of the netlist.
if {$mode eq "func"} {
    write_def $placed_dir/dinant_dmp.def
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $placed_dir/dinant_dmp.v
    file copy -force [file dirname $::env(PLACED_DB)]/scan_chains.txt $placed_dir/scan_chains.txt
}

# Fail on a constraint gap, once all is written
if {[llength $unmatched] || [llength $unconstrained]} {
    puts "report: $mode constraints have gaps, listed in summary_$mode.txt"
    exit 1
}
