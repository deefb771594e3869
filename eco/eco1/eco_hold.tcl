# Hold of the ECO's changed paths, fill and save

set platform $::env(PLATFORM_DIR)
set report_dir $::env(ECO_REPORT_DIR)
set margin $::env(ECO_HOLD_MARGIN)

# Read the fast corner and the routed patch
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_FF_nldm_2*.lib*] {
    if {[regexp {_(LVT|SLVT|RVT)_FF} $file]} {
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the endpoints that the patch changed
set endpoints {}
set channel [open $report_dir/endpoints.txt]
while {[gets $channel line] >= 0} {
    set space [string last " " $line]
    lappend endpoints [list [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]]
}
close $channel
puts "eco hold: [llength $endpoints] changed endpoints"

# Return each changed endpoint's worst hold slack in ps, updated from the present mode
proc endpoint_hold {endpoints worst} {
    global platform
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    foreach endpoint $endpoints {
        lassign $endpoint name pin
        set slack [get_property [get_pins "$name/$pin"] slack_min]
        if {$slack eq "INF"} {
            continue
        }
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    return $worst
}

# Time both modes
# Shift mode's constraints are read over the functional ones after its two scan-port settings are taken back, as
# in the flow's repair on extracted wires.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set worst [endpoint_hold $endpoints [dict create]]
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $::env(SHIFT_SDC)
set worst [endpoint_hold $endpoints $worst]

# Put a hold buffer in front of each changed endpoint under the margin
set record [open $report_dir/hold.txt w]
dict for {endpoint slack} $worst {
    puts $record [format "%s %s %.1f" {*}$endpoint $slack]
}
close $record
global_route -start_incremental
set added {}
dict for {endpoint slack} $worst {
    if {$slack >= $margin} {
        continue
    }
    lassign $endpoint name pin
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set index [llength $added]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] eco1_hold_$index]
    set net [odb::dbNet_create $block eco1_hold_net_$index]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    if {[$old getWire] ne "NULL"} {
        odb::dbWire_destroy [$old getWire]
    }
    lappend added $buffer
    puts [format "eco hold: %s/%s at %.1f ps, buffered" $name $pin $slack]
}

# Legalize and route the hold buffers alone
if {[llength $added] > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
if {[llength $added] > 0} {
    detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco hold: [llength $added] hold buffers"

# Put the fill back and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT_DB)
