# Hand-off views at one corner

proc say {text} {
    puts "views check $::env(VIEWS_CORNER): $text"
    flush stdout
}

proc fail {text} {
    say "cannot run: $text"
    say FAIL
    exit 1
}

foreach name {VIEWS_CORNER VIEWS_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "views check: $name is not set"
        exit 1
    }
}
set corner $::env(VIEWS_CORNER)
set view_dir $::env(VIEWS_DIR)
set platform $::env(PLATFORM_DIR)
set lef_file $view_dir/dinant_dmp.lef
set model_file $view_dir/dinant_dmp_$corner.lib
foreach file [list $lef_file $model_file] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
}

# Return a Liberty file's nominal voltage
proc nominal_voltage {file} {
    set channel [open $file]
    set head [read $channel 20000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> volts]} {
        fail "no nom_voltage in $file"
    }
    return $volts
}

if {[catch {

# Read the abstract and the model
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
read_liberty $model_file
set master [[ord::get_db] findMaster dinant_dmp]
if {$master eq "NULL" || $master eq ""} {
    fail "the abstract holds no dinant_dmp"
}

# Compare the abstract's signal pins with the model's
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set model_pins {}
foreach port [get_lib_pins dinant_dmp_$corner/dinant_dmp/*] {
    if {![$port is_bus] && ![$port is_bundle]} {
        lappend model_pins [get_name $port]
    }
}
set lef_pins [lsort $lef_pins]
set model_pins [lsort $model_pins]
if {$lef_pins ne $model_pins} {
    foreach pin $lef_pins {
        if {$pin ni $model_pins} {
            say "$pin is in the abstract only"
        }
    }
    foreach pin $model_pins {
        if {$pin ni $lef_pins} {
            say "$pin is in the model only"
        }
    }
    say FAIL
    exit 1
}
say "[llength $lef_pins] signal pins in the abstract and the model, supplies [lsort $supplies]"

# Check the corner of the model
set cells [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*_${corner}_nldm_*.lib]] 0]
set volts [nominal_voltage $model_file]
if {$volts != [nominal_voltage $cells]} {
    say "model at $volts V, the $corner cells at [nominal_voltage $cells] V"
    say FAIL
    exit 1
}
say "model at $volts V, as the $corner cells"

# Instantiate the block with its clock and tx_valid
set width [llength [lsearch -all -regexp $lef_pins {^tx_valid\[[0-9]+\]$}]]
if {!$width} {
    fail "the block has no tx_valid pins"
}
set netlist $view_dir/check_$corner.v
set channel [open $netlist w]
puts $channel "module views_probe (clock, valid);"
puts $channel "  input clock;"
puts $channel "  output \[[expr {$width - 1}]:0\] valid;"
puts $channel "  dinant_dmp block (.clk_core(clock), .tx_valid(valid));"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design views_probe

# Time the clock-to-output arc at the interface load
# The clock is propagated so that the arc keeps the block's own insertion delay, as at the top.
create_clock -name clk_core -period 678 [get_ports clock]
set_propagated_clock [all_clocks]
set_load 10 [get_ports {valid[0]}]
report_checks -unconstrained -path_delay min_max -to [get_ports {valid[0]}] -digits 1
set pin [get_pins {block/tx_valid[0]}]
set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
if {![string is double -strict $late] || ![string is double -strict $early] || $late <= 0 || $late > 1e6} {
    fail "no arc from clk_core to tx_valid\[0\]"
}
say [format "clk_core to tx_valid\[0\]: late %.1f ps, early %.1f ps" $late $early]

# Keep the record for the comparison of corners
set record [open $view_dir/check_$corner.txt w]
puts $record [format "%s %d %.1f %.1f" $corner [llength $lef_pins] $late $early]
close $record

} message]} {
    fail $message
}
