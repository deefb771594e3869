# Spare modules on release 2.1's routed database

set report_dir $::env(SPARE_REPORT_DIR)
file mkdir $report_dir

# Read release 2.1 before fill
read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]
puts "spares: start database with $start_cells cells"

# Open an incremental global route before the edits
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Record where every start cell stands
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Read the module's cells
set module_cells {}
set channel [open $::env(SPARE_MODULE_TABLE)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] kind cell count inputs
    if {[$db findMaster $cell] eq "NULL"} {
        error "spares: no cell $cell for kind $kind"
    }
    lappend module_cells [list $kind $cell $count $inputs]
}
close $channel

# Read the module centres of the plan
set centres {}
set channel [open $::env(SPARE_CENTRES)]
while {[gets $channel line] >= 0} {
    lappend centres [split [string trim $line]]
}
close $channel
puts "spares: [llength $centres] modules of [llength $module_cells] kinds"

# Add each module in one row at its centre
# The cells stand side by side around the centre, and the legalizer then moves them alone into free sites.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set core [$block getCoreArea]
set new_cells {}
set tie_nets {}
foreach centre $centres {
    lassign $centre module x y
    set members {}
    foreach entry $module_cells {
        lassign $entry kind cell count inputs
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${module}_${kind}_$index]
            if {$inst eq "NULL"} {
                error "spares: could not make spare_${module}_${kind}_$index"
            }
            lappend members [list $inst $inputs]
        }
    }
    # Split the module over two rows, so that it stays near its centre
    set rows [list [lrange $members 0 [expr {[llength $members] / 2 - 1}]] [lrange $members [expr {[llength $members] / 2}] end]]
    set row_y [expr {[$core yMin] + round((round($y * $dbu) - [$core yMin]) / double($row_height)) * $row_height}]
    foreach row_members $rows row_offset {0 -1} {
        set row_width 0
        foreach member $row_members {
            incr row_width [[[lindex $member 0] getMaster] getWidth]
        }
        set next_x [expr {[$core xMin] + round((round($x * $dbu) - $row_width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
        foreach member $row_members {
            set inst [lindex $member 0]
            $inst setLocation $next_x [expr {$row_y + $row_offset * $row_height}]
            $inst setPlacementStatus PLACED
            incr next_x [[$inst getMaster] getWidth]
            lappend new_cells $inst
        }
    }

    # Tie every input to the module's own tie cells
    set low [odb::dbNet_create $block spare_${module}_low]
    set high [odb::dbNet_create $block spare_${module}_high]
    foreach member $members {
        lassign $member inst inputs
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            [$inst findITerm L] connect $low
        } elseif {[string match TIEHI* $master]} {
            [$inst findITerm H] connect $high
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$inputs eq "high" ? $high : $low}]
                }
            }
        }
        $inst setDoNotTouch 1
    }
    foreach net [list $low $high] {
        if {[llength [$net getITerms]] < 2} {
            error "spares: [$net getName] has no load"
        }
        $net setDoNotTouch 1
        lappend tie_nets $net
    }
}
puts "spares: [llength $new_cells] cells and [llength $tie_nets] tie nets added"

# Legalize the spares alone
# Every start cell is fixed for the legalizer, then placed again, so only spares take free sites.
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
        puts "spares: start cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "spares: $moved start cells moved in legalization"
}
puts "spares: spares legalized, no start cell moved"

# Fix the spares where they stand
foreach inst $new_cells {
    $inst setPlacementStatus FIRM
}

# Record each spare and how far its module spread
set record [open $report_dir/spares.txt w]
set farthest 0.0
foreach centre $centres {
    lassign $centre module x y
    foreach inst $new_cells {
        if {![string match spare_${module}_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set farthest [expr {max($farthest, abs($cell_x - $x) + abs($cell_y - $y))}]
        puts $record [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $module $cell_x $cell_y]
    }
}
close $record
puts [format "spares: farthest spare %.2f um from its planned centre" $farthest]

# Route the tie nets alone
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check the wiring and the placement
check_placement -verbose
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set violations [llength [regexp -all -inline {violation type} [read [set channel [open $report_dir/route_drc.rpt]]]]]
    close $channel
}
puts "spares: $violations router violations"

# Put the fill back and save
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(SPARE_OUT_DB)
puts "spares: [llength $new_cells] cells added"
