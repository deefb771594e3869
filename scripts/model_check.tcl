# Timing model against the routed netlist

proc say {text} {
    puts "model check $::env(MODEL_CHECK_VIEW) $::env(MODEL_CHECK_CORNER): $text"
    flush stdout
}

proc fail {text} {
    say "cannot run: $text"
    say FAIL
    exit 1
}

# Write one tab-separated line
proc row {channel args} {
    puts $channel [join $args "\t"]
}

foreach name {MODEL_CHECK_VIEW MODEL_CHECK_CORNER MODEL_CHECK_VIEWS MODEL_CHECK_OUTPUT PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "model check: $name is not set"
        exit 1
    }
}
set view $::env(MODEL_CHECK_VIEW)
set corner $::env(MODEL_CHECK_CORNER)
set view_dir $::env(MODEL_CHECK_VIEWS)
set output $::env(MODEL_CHECK_OUTPUT)
set platform $::env(PLATFORM_DIR)
set sdc_file $view_dir/constraints/func.sdc
if {$view ni {netlist model}} {
    fail "view $view is neither netlist nor model"
}
if {$corner ni {SS FF}} {
    fail "corner $corner is neither SS nor FF"
}

# Worst slack of one port group, as slack, startpoint and endpoint
proc worst_path {delay side args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no $delay path [join $args]"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    set slack [get_property $worst slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "unconstrained $delay path [join $args]"
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set points [get_property $worst points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]

    # Add the clock insertion at the block's register to the data path
    # A path out of the block starts at its register's clock pin, so its first arrival already holds the insertion.
    # The endpoint's clock pin is asked for only on the way in, because the query crashes the timer at a port.
    set span [expr {$last - $first}]
    if {$side eq "input"} {
        set span [expr {$span + [lindex [arrivals [get_property $worst endpoint_clock_pin]] 1]}]
    } else {
        set span [expr {$span + $first}]
    }
    list [format %.2f $slack] [format %.2f $span] $start $end
}

# Earliest and latest rising arrival at a pin
proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

if {[catch {

# Read the corner's libraries
# The cell libraries set the session's time unit (ps), so they are read ahead of the macro's, which is in ns.
set libraries {}
foreach flavour {LVT SLVT RVT} {
    set matches [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $matches] != 5} {
        error "expected five $flavour $corner libraries, found [llength $matches]"
    }
    lappend libraries {*}[lsort $matches]
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib
say "reading [llength $libraries] libraries"
foreach library $libraries {
    read_liberty $library
}

if {$view eq "netlist"} {

    # Read the routed netlist and its parasitics
    set netlist $view_dir/dinant_dmp.v
    set spef $view_dir/dinant_dmp_$corner.spef
    foreach input [list $netlist $spef $sdc_file] {
        if {![file readable $input]} {
            error "no file $input"
        }
    }
    say "reading $netlist"
    read_verilog $netlist
    link_design dinant_dmp
    say "reading $spef"
    read_spef $spef

    # Stop on parasitics that did not load
    # A SPEF that fails to load leaves every driver unannotated, and one of another layout leaves some nets in part.
    # The log is not captured, because with_output_to_variable drops a read_spef that names a script variable.
    with_output_to_variable annotation_log {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
            $annotation_log -> listed listing partial]} {
        error "cannot read the parasitic annotation report"
    }
    set drivers [lsearch -all -inline -not [lmap name [split $listing \n] {string trim $name}] {}]
    if {[llength $drivers] != $listed} {
        error "the parasitic annotation report names [llength $drivers] of its $listed unannotated drivers"
    }

    # Leave out outputs that drive nothing
    # Unused adder carries keep a net without a load and the spare cells' outputs have no net, so neither is routed
    # nor written to the SPEF. The report escapes the brackets of a name, and find_pin takes it in that form.
    set unloaded 0
    set unannotated {}
    foreach name $drivers {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "no pin $name, which the parasitic annotation report lists"
        }
        set connected [$pin connected_pin_iterator]
        set ends 0
        while {[$connected has_next]} {
            $connected next
            incr ends
        }
        $connected finish
        if {$ends > 1} {
            lappend unannotated $name
        } else {
            incr unloaded
        }
    }
    say "$unloaded unannotated outputs drive nothing and are left out"

    # Allow no lost net
    # Every driver with a load is routed, so the extraction writes its net and a missing one means a lost net.
    set unannotated_limit 0
    if {$partial > 0 || [llength $unannotated] > $unannotated_limit} {
        error "[llength $unannotated] loaded drivers unannotated and $partial in part by $spef\
            ([join [lrange $unannotated 0 4] {, }])"
    }
    say "[llength $unannotated] loaded drivers unannotated, $partial in part"

    # Apply the functional constraints on the built tree
    # The port budgets count from the mean register arrival only when the tree is marked as built.
    set ::clock_tree_built 1
    say "reading $sdc_file"
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

} else {

    # Read the model
    if {[info exists ::env(MODEL_CHECK_MODEL)]} {
        set model $::env(MODEL_CHECK_MODEL)
    } else {
        set model $view_dir/dinant_dmp_$corner.lib
    }
    set offsets_file $output/offsets_$corner.tsv
    foreach input [list $model $sdc_file $offsets_file] {
        if {![file readable $input]} {
            error "no file $input"
        }
    }
    say "reading $model"
    read_liberty $model
    if {[llength [get_lib_cells -quiet */dinant_dmp]] != 1} {
        error "$model holds no dinant_dmp"
    }

    # Write a top that ties every pin to a port of the same name
    set buses {}
    set directions {}
    foreach port [get_lib_pins */dinant_dmp/*] {
        if {[$port is_bus] || [$port is_bundle]} {
            continue
        }
        set name [get_name $port]
        set base $name
        set index ""
        regexp {^(.+)\[([0-9]+)\]$} $name -> base index
        dict set directions $base [get_property $port direction]
        dict lappend buses $base $index
    }
    set declarations {}
    set connections {}
    dict for {base indices} $buses {
        set direction [dict get $directions $base]
        if {$direction ni {input output}} {
            error "pin $base of the model is $direction"
        }
        if {[lindex $indices 0] eq ""} {
            lappend declarations "  $direction $base;"
        } else {
            set indices [lsort -integer $indices]
            lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
        }
        lappend connections ".$base\($base\)"
    }
    set wrapper $output/wrapper_$corner.v
    set channel [open $wrapper w]
    puts $channel "// Generated by scripts/model_check.tcl from $model"
    puts $channel "module dinant_dmp_wrapper ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  dinant_dmp block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    say "wrote $wrapper with [dict size $buses] ports"
    read_verilog $wrapper
    link_design dinant_dmp_wrapper

    # Read the netlist's reference arrivals
    set offsets {}
    set channel [open $offsets_file]
    foreach line [split [read -nonewline $channel] \n] {
        if {[string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 4 || [lindex $line 0] ne "offset"} {
            error "unparsed line in $offsets_file: $line"
        }
        lassign $line - clock early late
        if {[dict exists $offsets $clock]} {
            error "two reference arrivals of $clock in $offsets_file"
        }
        dict set offsets $clock [dict create min $early max $late]
    }
    close $channel

    # Shift every port budget by the netlist's reference arrival
    # The model holds no register for -reference_pin to name, so the budgets that the netlist counts from a
    # register's clock arrival are moved by that arrival here, late for -max and early for -min.
    namespace eval ::model_check {}
    foreach command {set_input_delay set_output_delay} {
        rename $command ::model_check::$command
        proc $command {args} [string map [list COMMAND $command] {
            set flags {}
            set values {}
            set clock ""
            for {set i 0} {$i < [llength $args]} {incr i} {
                set arg [lindex $args $i]
                if {$arg in {-clock -reference_pin}} {
                    incr i
                    if {$arg eq "-clock"} {
                        set clock [get_name [get_clocks [lindex $args $i]]]
                    } else {
                        error "COMMAND -reference_pin in the model session"
                    }
                } elseif {[string match -* $arg] && ![string is double -strict $arg]} {
                    lappend flags $arg
                } else {
                    lappend values $arg
                }
            }
            lassign $values delay objects
            if {$clock eq "" || ![dict exists $::offsets $clock]} {
                ::model_check::COMMAND {*}$args
                return
            }
            set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
            if {![llength $sides]} {
                set sides {-min -max}
            }
            set others [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
            foreach side $sides {
                set offset [dict get $::offsets $clock [string range $side 1 end]]
                if {"COMMAND" eq "set_input_delay"} {
                    set shifted [expr {$delay + $offset}]
                } else {
                    set shifted [expr {$delay - $offset}]
                }
                ::model_check::COMMAND -clock $clock {*}$others $side $shifted $objects
            }
        }]
    }

    # Apply the functional constraints
    say "reading $sdc_file"
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# Check the session's time unit
with_output_to_variable units_log {
    report_units
}
if {![regexp {time\s+1ps} $units_log]} {
    error "the session's time unit is not 1ps: $units_log"
}

# Gather the port groups
set framer_inputs [get_ports {rx_data[*] rx_valid[*] rx_frame_start[*] rx_cm[*]}]
set analyzer_outputs [get_ports {tx_data[*] tx_valid[*] tx_event[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set groups [list \
    framer_in input [list -from $framer_inputs -to [get_clocks clk_core]] \
    analyzer_out output [list -from [get_clocks clk_core] -to $analyzer_outputs] \
    register_in input [list -from $register_inputs -to [get_clocks clk_reg]] \
    register_out output [list -from [get_clocks clk_reg] -to $register_outputs]]

# Time every group
say "updating timing"
set record [open $output/${view}_$corner.tsv.new w]
row $record "#view" $view
row $record "#corner" $corner
if {$view eq "model"} {
    row $record "#model" $model
}
foreach {group side arguments} $groups {
    foreach {check delay} {setup max hold min} {
        row $record slack $group $check {*}[worst_path $delay $side {*}$arguments]
    }
}

# Record the insertion of each clock's rising edge
# The netlist gives the spread over its registers and macros, the model its clock tree path arcs.
with_output_to_variable latency_log {
    report_clock_latency -include_internal_latency -digits 3
}
foreach clock {clk_core clk_reg} {
    if {![regexp "Clock $clock\nrise -> rise\n(.*?)\n-+\n\\s*(\\S+)\\s+(\\S+) latency\n" $latency_log -> lines early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising latency of $clock in report_clock_latency"
    }
    set internal [regexp {internal clock latency} $lines]
    if {$view eq "model" && !$internal} {
        set early none
        set late none
    }
    row $record latency $clock $early $late
    say "$clock insertion $early to $late ps"
}

# Record the loads on the outputs
if {$view eq "model"} {
    foreach port [concat $analyzer_outputs $register_outputs] {
        row $record load [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    }
}

# Keep the reference arrivals for the model session
if {$view eq "netlist"} {
    set offsets [open $output/offsets_$corner.tsv.new w]
    row $offsets "#netlist" $view_dir/dinant_dmp.v
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        lassign [arrivals $::clock_arrival::chosen($key)] early late
        row $offsets offset $clock $early $late
        say [format "%s budgets count from %s, early %.2f ps, late %.2f ps" $clock $label $early $late]
    }
    close $offsets
    file rename -force $output/offsets_$corner.tsv.new $output/offsets_$corner.tsv
}
close $record
file rename -force $output/${view}_$corner.tsv.new $output/${view}_$corner.tsv

} message]} {
    fail $message
}
say "done"
exit 0
