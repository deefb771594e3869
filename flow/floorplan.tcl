# Outline, bands and rows

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Return the slice index in an instance name, or -1 for shared logic
proc slice_of {name} {
    foreach part [split [string map {\\ ""} $name] "./"] {
        if {[regexp -nocase {(slice|channel)\D*?(\d+)} $part -> kind index]} {
            return $index
        }
    }
    return -1
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set shared_area 0.0
set flop_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[slice_of [$inst getName]] < 0} {
        set shared_area [expr {$shared_area + $area}]
    }
    if {[regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFH${drive}_$flavour]
        set flop_growth [expr {$flop_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr flops
    }
}

# Size the core for the target utilization of the final layout
# The allowances are what routing added to the scan netlist's cell area on the first routed layouts: the clock
# tree, timing repair and hold buffers 11.5%, taps 2.1%.
set tree_and_repair 0.115
set taps 0.022
set final_area [expr {($cell_area + $flop_growth) * (1 + $tree_and_repair + $taps) + $macro_area}]
set core_target [expr {$final_area / ($::env(TARGET_UTILIZATION) / 100.0)}]
# Keep a margin of eight rows, which is also a whole number of sites
set margin 2.16
set aspect $::env(ASPECT_RATIO)
set die_width [expr {($margin * (1 + $aspect) + sqrt(pow($margin * (1 + $aspect), 2) - $aspect * (4 * $margin * $margin - $core_target))) / $aspect}]
set sites [expr {int(ceil(($die_width - 2 * $margin) / $site_width))}]
set rows [expr {int(ceil(($aspect * $die_width - 2 * $margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, %d flip-flops add %.1f um2 as scan, %.1f%% for tree and repair, %.1f%% for taps" \
    $cell_area $flops $flop_growth [expr {100 * $tree_and_repair}] [expr {100 * $taps}]]
puts [format "floorplan: macros %.1f um2, final %.1f um2, core %.1f um2 for %s%%" \
    $macro_area $final_area [expr {$core_width * $core_height}] $::env(TARGET_UTILIZATION)]
puts [format "floorplan: die %.3f x %.3f um (%.3f), core %.3f x %.3f um, %d rows of %d sites" \
    $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height $rows $sites]

# Make the die, rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Count the slices built and the tributaries of the port list
set built {}
foreach inst [$block getInsts] {
    set slice [slice_of [$inst getName]]
    if {$slice >= 0 && $slice ni $built} {
        lappend built $slice
    }
}
set built [lsort -integer $built]
set channels [llength $built]
if {$channels == 0 || [lindex $built end] != $channels - 1} {
    error "floorplan: slices $built are not numbered from 0"
}
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set tributaries [llength [lsearch -all $ports {rx_valid\[*}]]
set rx_pins [llength [lsearch -all $ports {rx_*}]]
puts "floorplan: $channels slices built of $tributaries tributaries"

# Size a pin group for each tributary without a slice
# Its rx and tx pins keep their edges and order below the last band, so the pin order does not change with the
# slice count. The group holds one tributary's west pins at 2.5 M4 tracks each, plus the 1 um margins of a band.
set absent [expr {$tributaries - $channels}]
set track [expr {double([[$tech findLayer M4] getPitchY]) / $dbu}]
set group_rows [expr {$absent ? int(ceil(($rx_pins / $tributaries * 2.5 * $track + 2.0) / $row_height)) : 0}]

# Cut the core into a south strip, the spare pin groups and one band per slice, channel 0 north
# The strip gets the shared logic's share of the core, but no less than 40 rows for the south pins.
set strip_rows [expr {max(40, int(ceil($rows * $shared_area / $cell_area)))}]
set band_rows [expr {($rows - $strip_rows - $absent * $group_rows) / $channels}]
set strip_rows [expr {$rows - $channels * $band_rows - $absent * $group_rows}]
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
set row_dbu [$site getHeight]
puts [format "floorplan: strip %.2f um, bands %.2f um, pin groups %.2f um" [expr {$strip_rows * $row_height}] \
    [expr {$band_rows * $row_height}] [expr {$group_rows * $row_height}]]

# Mark each channel's band and each spare pin group
# The regions hold no groups, because the placer keeps every cell outside a group, port and repair buffers too,
# out of its region. The pins and macros of each band draw its logic there.
set top [$core yMax]
for {set channel 0} {$channel < $tributaries} {incr channel} {
    if {$channel < $channels} {
        set name band_$channel
        set bottom [expr {$top - $band_rows * $row_dbu}]
    } else {
        set name pins_$channel
        set bottom [expr {$top - $group_rows * $row_dbu}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region $left $bottom $right $top
    puts [format "floorplan: %s from y %.2f to %.2f um" $name [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
    set top $bottom
}
