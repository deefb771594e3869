# Sticky events ECO on the routed four-channel database

set platform $::env(PLATFORM_DIR)
set patch_dir $::env(ECO_PATCH_DIR)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Read the slow corner and the routed database before fill
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
    if {[regexp {_(LVT|SLVT|RVT)_SS} $file]} {
        read_liberty $file
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]
puts "eco: start database with $start_cells cells"

# Open an incremental global route before the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Record where every start cell stands
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Index the flip-flops by register name
# A flip-flop's name is its register's, plain of escapes, followed by '$' and the synthesized kind.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    set register [lindex [split $plain \$] 0]
    if {[dict exists $registers $register]} {
        error "eco: two flip-flops hold register $register"
    }
    dict set registers $register $inst
}
puts "eco: [dict size $registers] flip-flops indexed"

proc register_inst {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no flip-flop holds register $name"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

# Read a flat patch netlist into its ports and cells
proc read_patch {file} {
    set text [read [set channel [open $file]]]
    close $channel
    set cells {}
    foreach {match master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            lappend pins $pin [string trim $net]
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    if {[llength $cells] == 0} {
        error "eco: no cells in $file"
    }
    return $cells
}

# Add a patch's cells
# Patch nets that are ports take the database nets in the map, and the others are made under the prefix. A
# flip-flop becomes the scan flip-flop of the same drive and flavour, as the flow's swap makes it.
set new_cells {}
set new_flops {}
set start_reads [dict create]
set touched_nets [dict create]
proc add_patch {cells prefix port_nets flop_names flop_clocks flop_enables} {
    global block new_cells new_flops touched_nets start_reads
    set nets [dict create]

    foreach cell $cells {
        lassign $cell master name pins
        if {[regexp {^DFFHQN(x\d)_(.*)$} $master -> drive flavour]} {
            set master SDFH${drive}_$flavour
            set register [lindex [split $name \$] 0]
            set inst_name [dict get $flop_names $register]
        } else {
            set inst_name ${prefix}_$name
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
        if {$inst eq "NULL"} {
            error "eco: could not make $inst_name ($master)"
        }
        lappend new_cells $inst
        foreach {pin net_name} $pins {
            if {[dict exists $port_nets $net_name]} {
                set net [dict get $port_nets $net_name]
            } elseif {[dict exists $nets $net_name]} {
                set net [dict get $nets $net_name]
            } else {
                set net [odb::dbNet_create $block ${prefix}_net[string map {\[ _ \] _} $net_name]]
                dict set nets $net_name $net
            }
            if {$pin eq "CLK"} {
                set net [dict get $flop_clocks $register]
            } elseif {[dict exists $port_nets $net_name] && ![[$inst findITerm $pin] isOutputSignal]} {
                dict lappend start_reads [$net getName] [$inst findITerm $pin]
            }
            [$inst findITerm $pin] connect $net
            dict set touched_nets [$net getName] $net
        }
        if {[string match SDFH* $master]} {
            [$inst findITerm SE] connect [dict get $flop_enables $register]
            lappend new_flops [list $inst [dict get $flop_names $register]]
        }
    }
}

# Move a register's D input onto a new net, which the patch then drives
set rewired_nets [dict create]
proc new_d_input {inst net_name} {
    global block touched_nets rewired_nets
    set old [pin_net $inst D]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $net
    dict set touched_nets [$old getName] $old
    dict set rewired_nets [$old getName] $old
    return $net
}

# Patch each slice
set event_sources [dict create]
set slices 0
while {[dict exists $registers "g_slice\[$slices\].u_slice.u_regs.rst_local"]} {
    incr slices
}
if {$slices != 4} {
    error "eco: $slices slices found, 4 expected"
}
for {set slice 0} {$slice < $slices} {incr slice} {
    set node "g_slice\[$slice\].u_slice.u_regs"
    set ports [dict create]
    dict set ports rst_local_n [pin_net [register_inst $node.rst_local] QN]
    dict set ports req_valid_n [pin_net [register_inst $node.req_valid] QN]
    dict set ports req_write_n [pin_net [register_inst $node.req_write] QN]
    for {set bit 0} {$bit < 16} {incr bit} {
        dict set ports "req_addr_n\[$bit\]" [pin_net [register_inst "$node.req_addr\[$bit\]"] QN]
    }
    set flop_names [dict create]
    set flop_clocks [dict create]
    set flop_enables [dict create]
    for {set bit 0} {$bit < 8} {incr bit} {
        dict set ports "req_wdata_n\[$bit\]" [pin_net [register_inst "$node.req_wdata\[$bit\]"] QN]
        set event_flop [register_inst "$node.tx_event\[$bit\]"]
        dict set ports "tx_event_n\[$bit\]" [pin_net $event_flop QN]

        # Clock each new flip-flop from the leaf of the event flip-flop that sets it
        set kind [lindex [split [$event_flop getName] \$] 1]
        dict set flop_names "events\[$bit\]" [string map [list "tx_event\\\[$bit\\\]" "events\\\[$bit\\\]"] \
            [lindex [split [$event_flop getName] \$] 0]]\$$kind
        dict set flop_clocks "events\[$bit\]" [pin_net $event_flop CLK]
        dict set event_sources [dict get $flop_names "events\[$bit\]"] $event_flop
        dict set flop_enables "events\[$bit\]" [pin_net $event_flop SE]

        # Take the read-data bit's D input through the patch
        set read_flop [register_inst "$node.rsp_rdata_south\[$bit\]"]
        dict set ports "read_data_old\[$bit\]" [pin_net $read_flop D]
        dict set ports "read_data_new\[$bit\]" [new_d_input $read_flop eco1_slice${slice}_read_data_$bit]
    }
    foreach net [dict values $ports] {
        dict set touched_nets [$net getName] $net
    }
    add_patch [read_patch $patch_dir/events_patch_[expr {$slice + 1}].v] eco1_slice$slice $ports \
        $flop_names $flop_clocks $flop_enables
}

# Patch the identifier bits of the core side
set ports [dict create]
dict set ports launch_n [pin_net [register_inst u_reg_core.launch] QN]
dict set ports req_write_n [pin_net [register_inst u_reg_core.req_write] QN]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set ports "req_addr_n\[$bit\]" [pin_net [register_inst "u_reg_core.req_addr\[$bit\]"] QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
    set data_flop [register_inst "u_reg_core.local_rdata\[$bit\]"]
    dict set ports "local_data_old\[$bit\]" [pin_net $data_flop D]
    dict set ports "local_data_new\[$bit\]" [new_d_input $data_flop eco1_identifier_data_$bit]
}
foreach net [dict values $ports] {
    dict set touched_nets [$net getName] $net
}
add_patch [read_patch $patch_dir/identifier_patch.v] eco1_identifier $ports {} {} {}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them flip-flops"

# Place each new flip-flop on the event flip-flop that sets it, whose clock leaf it shares
set placed [dict create]
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set source [dict get $event_sources [$inst getName]]
    $inst setLocation {*}[$source getLocation]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
}

# Place each new cell that drives a start cell or a new flip-flop beside it
# The read-data bits' D inputs lie on the register node's longest paths, so the gate that joins the new read
# term takes the long wire on its new input and none on the old one, and is the faster flavour. A new
# flip-flop's set gate stands beside it, so its weak output drives no long wire.
foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_inst [$load getInst]
            set start [expr {[lsearch -exact $new_cells $load_inst] < 0}]
            if {$load_inst ne $inst && ($start || [string match SDFH* [[$load_inst getMaster] getName]])} {
                set fast [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
                if {$start && $fast ne "NULL"} {
                    $inst swapMaster $fast
                }
                $inst setLocation {*}[$load_inst getLocation]
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
                break
            }
        }
    }
}

# Place each new cell that a new flip-flop drives beside it
foreach entry $new_flops {
    set flop [lindex $entry 0]
    foreach load [[[$flop findITerm QN] getNet] getITerms] {
        set load_inst [$load getInst]
        if {[lsearch -exact $new_cells $load_inst] >= 0 && ![dict exists $placed [$load_inst getName]]
            && ![string match SDFH* [[$load_inst getMaster] getName]]} {
            $load_inst setLocation {*}[$flop getLocation]
            $load_inst setPlacementStatus PLACED
            dict set placed [$load_inst getName] 1
        }
    }
}

# Place each other new cell at the centre of the pins that it connects to
# Cells next to start cells go first, and cells between new cells follow from those placed before them.
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} {
            continue
        }
        set x_sum 0.0
        set y_sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
                    continue
                }
                set box [$other_inst getBBox]
                set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
                set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        $inst setLocation [expr {int($x_sum / $count)}] [expr {int($y_sum / $count)}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# Buffer a start net that the patch reads far away or at many pins
# One buffer beside the net's driver is then its only new load, so its start paths keep their delay and slew.
# The slice's core reset feeds every bit's set logic across the slice, and each write data bit feeds the clear
# of an EVENTS bit beside its event flip-flop.
set far [expr {40 * $dbu}]
dict for {net_name readers} $start_reads {
    set start_net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$start_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "eco: start net $net_name has no driver"
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance 0
    foreach reader $readers {
        lassign [[$reader getInst] getLocation] x y
        set distance [expr {max($distance, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {[llength $readers] < 3 && $distance <= $far} {
        continue
    }
    set name eco1_buffer_[llength $new_cells]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $start_net
    [$buffer findITerm Y] connect $buffered
    foreach reader $readers {
        $reader disconnect
        $reader connect $buffered
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set touched_nets ${name}_net $buffered
    puts [format "eco: %s read at %d pins up to %.1f um away, buffered" $net_name [llength $readers] \
        [expr {double($distance) / $dbu}]]
}

# Strengthen a patch gate that drives a far reader
# The inverted EVENTS bit runs from beside the event flip-flop to the read-data bit across the slice, so a gate
# with a reader more than the same distance away takes the strongest drive of its kind, up to x4.
set patch_gates [lsearch -all -inline -not -glob [lmap inst $new_cells {$inst getName}] eco1_buffer_*]
foreach inst $new_cells {
    if {[lsearch -exact $patch_gates [$inst getName]] < 0 || [string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set far_readers 0
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach reader [[$iterm getNet] getITerms] {
            lassign [[$reader getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
                incr far_readers
            }
        }
    }
    if {$far_readers == 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    foreach drive {x4 x3 x2} {
        set stronger [[ord::get_db] findMaster [regsub {x[0-9p]+(f?)_ASAP7} $master "${drive}_ASAP7"]]
        if {$stronger ne "NULL" && [$stronger getName] ne $master} {
            $inst swapMaster $stronger
            puts "eco: [$inst getName] drives $far_readers far readers, $master made [$stronger getName]"
            break
        }
    }
}

# Legalize the new cells alone
# Every start cell is fixed for the legalizer, then placed again, so only new cells take free sites.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_connect
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [dict get $start_place $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "eco: $moved start cells moved in legalization"
}
set record [open $report_dir/cells_added.txt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $record [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $record
puts "eco: new cells legalized, no start cell moved"

# Read the scan chains of the start
set chains [dict create]
set channel [open $::env(ECO_CHAINS)]
while {[gets $channel line] >= 0} {
    set space [string first " " $line]
    dict lappend chains [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
close $channel
if {[dict size $chains] != 32} {
    error "eco: [dict size $chains] scan chains read, 32 expected"
}

# Stitch each new flip-flop into the chain of the event flip-flop that sets it
# It follows that flip-flop on the same leaf, so the new hop is a few sites long and crosses no tap. It goes ahead
# of an event flip-flop that ends its chain, so that the chain keeps its scan output.
set positions [dict create]
dict for {chain names} $chains {
    for {set index 0} {$index < [llength $names]} {incr index} {
        dict set positions [lindex $names $index] [list $chain $index]
    }
}
set grown [dict create]
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set source [dict get $event_sources [$inst getName]]
    if {![dict exists $positions [$source getName]]} {
        error "eco: [$source getName] is in no scan chain"
    }
    lassign [dict get $positions [$source getName]] chain index
    set names [dict get $chains $chain]
    set at [lsearch -exact $names [$source getName]]
    if {$at < [llength $names] - 1} {
        set after [$block findInst [lindex $names [expr {$at + 1}]]]
        set insert_at [expr {$at + 1}]
    } else {
        set after $source
        set insert_at $at
    }
    set scan_net [pin_net $after SI]
    dict set touched_nets [$scan_net getName] $scan_net
    dict set rewired_nets [$scan_net getName] $scan_net
    [$after findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$after findITerm SI] connect [pin_net $inst QN]
    dict set chains $chain [linsert $names $insert_at [$inst getName]]
    dict incr grown $chain
}
foreach chain [lsort -integer [dict keys $grown]] {
    puts "eco: chain $chain grows by [dict get $grown $chain] to [llength [dict get $chains $chain]] flip-flops"
}
set record [open $::env(ECO_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $record "$chain $name"
    }
}
close $record

# Route the new and changed nets
# A net that lost a pin loses its wires and is routed anew. A start net that only gained pins keeps its wires,
# which the router extends to the new pins, so its start paths keep their routes.
global_connect
foreach net [dict values $rewired_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched_nets] nets to route, [dict size $rewired_nets] of them routed anew"
set record [open $report_dir/nets_routed.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $record $name
}
close $record
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check the wiring and the placement
check_placement -verbose
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [set channel [open $report_dir/route_drc.rpt]]]]]
    close $channel
}
puts "eco: $violations router violations"

# Save the routed patch and the endpoints that it changed
# Every flip-flop pin on a new or changed net is an endpoint whose hold the next step checks.
set record [open $report_dir/endpoints.txt w]
foreach net [dict values $touched_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {D SI}} {
            puts $record "[$inst getName] $pin"
        }
    }
}
close $record
write_db $::env(ECO_ROUTED_DB)
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells added"
