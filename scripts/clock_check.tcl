# Clock arrivals of the routed layout at one corner

proc say {text} { puts "clock timing $::env(CORNER): $text"; flush stdout }

proc fail {text} {
    puts "clock timing $::env(CORNER): cannot run: $text"
    puts "clock timing $::env(CORNER): FAIL"
    exit 1
}

# Write one tab-separated line
proc row {channel args} { puts $channel [join $args "\t"] }

# Early and late rising arrival at a clock pin, or none where no clock reaches it
proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late < -1e20 || $late > 1e20} {
        return {none none}
    }
    list [format %.3f $early] [format %.3f $late]
}

proc clock_names {pin} {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $names]} { return none }
    join [lsort $names] ,
}

# Worst path into or out of a set of macro pins, as slack, startpoint and endpoint
proc worst_path {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {none - -} }
    set end [lindex $ends 0]
    list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

proc instance_pins {cell pattern} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[regexp "^${pattern}(\\\[\[0-9\]+\\\])?\$" [get_property $pin lib_pin_name]]} { lappend found $pin }
    }
    return $found
}

foreach name {CORNER NETLIST SPEF OUTPUT FLOW_HOME} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
set macro_name fakeregfile_128x64
set macro_clocks {rclk wclk}
set write_pins {wdata_in wmask_in waddr_in wen_in}
set read_pins {raddr_in ren_in}
set data_pins {rdata_out}

if {[catch {

# Read the corner's libraries
# The cell libraries set the session's time unit (ps), so they are read ahead of the macro's, which is in ns.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT RVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set matches [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}.lib*]
        if {[llength $matches] != 1} { error "expected one $family $flavour $corner library in $library_dir, found [llength $matches]" }
        lappend libraries [lindex $matches 0]
    }
}
lappend libraries $library_dir/$macro_name.lib
foreach library $libraries {
    if {![file readable $library]} { error "no library $library" }
}
say "reading [llength $libraries] libraries"
foreach library $libraries { read_liberty $library }

# Read the routed netlist and its parasitics
foreach input [list $::env(NETLIST) $::env(SPEF) constraints/func.sdc] {
    if {![file readable $input]} { error "no file $input" }
}
say "reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design dinant_dmp
say "reading $::env(SPEF)"
with_output_to_variable spef_log { read_spef $::env(SPEF) }
set spef_warnings [regexp -all -line {^Warning} $spef_log]
with_output_to_variable annotation_log { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial]} {
    error "cannot read the parasitic annotation report"
}
say "$spef_warnings warnings from the parasitics, $unannotated drivers unannotated, $partial partly"

# Stop on parasitics of another layout
# Unconnected outputs and unread ports leave drivers without parasitics, but a net that is annotated only in part,
# or a SPEF name that the netlist lacks, means the SPEF was extracted from another layout.
if {$spef_warnings > 0 || $partial > 0} {
    error "the parasitics do not match the netlist ($spef_warnings warnings, $partial drivers partly annotated)"
}

# Apply the functional constraints on the built tree
# The port budgets refer to the mean register arrival only when the tree is marked as built before the SDC is read.
set ::clock_tree_built 1
say "reading constraints/func.sdc"
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Time the design
say "updating timing"
report_checks -path_delay min_max -format end -group_path_count 1 > $::env(OUTPUT)/checks.rpt
with_output_to_variable units_log { report_units }
if {![regexp {time\s+1ps} $units_log]} { error "the session's time unit is not 1ps: $units_log" }

# Record every sink's arrival
set sinks [open $::env(OUTPUT)/sinks.tsv.new w]
row $sinks "#corner" $corner
row $sinks "#netlist" $::env(NETLIST)
row $sinks "#spef" $::env(SPEF)
row $sinks "#spef_warnings" $spef_warnings
row $sinks "#unannotated_drivers" $unannotated
row $sinks "#partly_unannotated_drivers" $partial
set flops 0
set tied_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_name} continue

    # Leave out spare flip-flops, whose clock pin stands on a tie cell
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)} [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied_flops
            continue
        }
    }
    row $sinks flop [clock_names $pin] [get_full_name $pin] {*}[arrivals $pin]
    incr flops
}
row $sinks "#tied_clock_flops" $tied_flops
set macros [get_cells -hierarchical -filter "ref_name == $macro_name"]
foreach macro $macros {
    foreach name $macro_clocks {
        set pins [instance_pins $macro $name]
        if {[llength $pins] != 1} { error "[get_full_name $macro] has no pin $name" }
        set pin [lindex $pins 0]
        row $sinks sram [clock_names $pin] [get_full_name $pin] {*}[arrivals $pin]
    }
}
close $sinks
file rename -force $::env(OUTPUT)/sinks.tsv.new $::env(OUTPUT)/sinks.tsv
say "recorded $flops flip-flop and [expr {2 * [llength $macros]}] SRAM clock pins, left out $tied_flops spare flip-flops with a tied clock"

# Record the macros' launching and capturing registers and worst paths
set paths [open $::env(OUTPUT)/paths.tsv.new w]
row $paths "#corner" $corner
foreach macro $macros {
    set name [get_full_name $macro]
    set rclk [lindex [instance_pins $macro rclk] 0]
    foreach {side pin_names} [list write $write_pins read $read_pins] {
        set pins [concat {*}[lmap pin_name $pin_names { instance_pins $macro $pin_name }]]
        if {[llength $pins] == 0} { error "$name has none of the pins $pin_names" }
        foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs enabled] {
            row $paths launch $name $side [get_full_name $start]
        }
        row $paths setup $name $side {*}[worst_path max -to $pins]
        row $paths hold $name $side {*}[worst_path min -to $pins]
    }
    set pins [concat {*}[lmap pin_name $data_pins { instance_pins $macro $pin_name }]]
    if {[llength $pins] == 0} { error "$name has none of the pins $data_pins" }
    foreach end [get_fanout -from $pins -flat -endpoints_only -trace_arcs enabled] {
        row $paths capture $name data [get_full_name $end]
    }
    row $paths setup $name data {*}[worst_path max -from $rclk -through $pins]
    row $paths hold $name data {*}[worst_path min -from $rclk -through $pins]
}
close $paths
file rename -force $::env(OUTPUT)/paths.tsv.new $::env(OUTPUT)/paths.tsv
say "recorded the paths of [llength $macros] macros"

} message]} {
    fail $message
}
say "done"
exit 0
