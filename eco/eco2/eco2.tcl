# EVENTS clear from spares on release 2.2's final database

set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Read release 2.2 with its fill
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set start_cells [llength [$block getInsts]]
puts "eco2: start database with $start_cells cells"

# Record where every cell stands and what it is
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Open an incremental global route on the fix's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Find an instance pin of the plan
# The spares and their tie nets are marked do-not-touch, so the mark is lifted for the edit and set again
# after routing.
proc plan_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $inst_name"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set ::held_cells $inst_name $inst
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::held_nets [$net getName] $net
    }
    return $iterm
}

proc plan_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::held_nets $name $net
    }
    return $net
}

# Apply the plan
# A spare's input must still be on its own module's tie net, and its output open, so that a spare is never
# taken twice. Every net that gains a pin is routed on, and a net that loses one is routed anew.
set touched [dict create]
set rewired [dict create]
set held_cells [dict create]
set held_nets [dict create]
set spares_used [dict create]
set moved_pins 0
set channel [open $::env(ECO_PLAN)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] kind inst_name pin net_name
    switch -- $kind {
        net {
            if {[$block findNet $inst_name] ne "NULL"} {
                error "eco2: net $inst_name exists already"
            }
            set net [odb::dbNet_create $block $inst_name]
            dict set touched $inst_name $net
        }
        spare {
            if {![regexp {^spare_(m[0-9]+)_} $inst_name -> module]} {
                error "eco2: $inst_name is not a spare"
            }
            set iterm [plan_iterm $inst_name $pin]
            set old [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$old ne "NULL"} {
                    error "eco2: spare output $inst_name/$pin is on [$old getName], not open"
                }
            } elseif {$old eq "NULL" || [$old getName] ni [list spare_${module}_low spare_${module}_high]} {
                error "eco2: spare input $inst_name/$pin is not on its module's tie net"
            } else {
                dict set rewired [$old getName] $old
            }
            set net [plan_net $net_name]
            $iterm disconnect
            $iterm connect $net
            dict set touched [$net getName] $net
            dict set spares_used $inst_name 1
        }
        move {
            set iterm [plan_iterm $inst_name $pin]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                error "eco2: $inst_name/$pin has no net to leave"
            }
            set net [plan_net $net_name]
            $iterm disconnect
            $iterm connect $net
            dict set rewired [$old getName] $old
            dict set touched [$old getName] $old
            dict set touched [$net getName] $net
            incr moved_pins
        }
        default {
            error "eco2: cannot read the plan line $line"
        }
    }
}
close $channel
puts "eco2: [dict size $spares_used] spares used, $moved_pins start pins moved"

# Keep the tree and the power grid out of the fix
foreach net [dict values $touched] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        error "eco2: the plan touches [$net getName], which is not an ordinary signal net"
    }
}

# Unroute the nets that lost a pin
# The plan has checked that their start wires lie on the fix's layers.
foreach net [dict values $rewired] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco2: [dict size $touched] nets to route, [dict size $rewired] of them anew"
set record [open $report_dir/nets_routed.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $record $name
}
close $record

# Route the changed nets alone
# The layers are held by the global route's guides. A top layer given to the detailed router would route anew
# every net with a wire above it.
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

foreach inst [dict values $held_cells] {
    $inst setDoNotTouch 1
}
foreach net [dict values $held_nets] {
    $net setDoNotTouch 1
}

# Check the wiring
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [set report [open $report_dir/route_drc.rpt]]]]]
    close $report
}
puts "eco2: $violations router violations"
set unrouted 0
foreach net [dict values $touched] {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco2: [$net getName] is not routed"
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "eco2: $unrouted changed nets not routed"
}

# Check that no cell was added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} {
        puts "eco2: cell $name added"
        incr changed
    } elseif {[dict get $start_place $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        puts "eco2: cell $name moved or resized"
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != $start_cells} {
    error "eco2: $changed cells changed, [llength [$block getInsts]] cells against $start_cells"
}
puts "eco2: no cell added, removed, moved or resized"

write_db $::env(ECO_OUT_DB)
puts "eco2: wrote $::env(ECO_OUT_DB)"
