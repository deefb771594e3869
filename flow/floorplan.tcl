# Outline check, bands and pin groups

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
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

# Hold the netlist to the fixed outline
# The die and core were fixed at RTL freeze (DIE_AREA and CORE_AREA). The allowances are what routing added to the
# scan netlist's cell area on the first routed layouts: the clock tree, timing repair and hold buffers 11.5%, taps
# 2.2%. A netlist whose estimate leaves the target by more than a point stops here, since the outline never grows.
set tree_and_repair 0.115
set taps 0.022
set final_area [expr {($cell_area + $flop_growth) * (1 + $tree_and_repair + $taps) + $macro_area}]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set estimate [expr {100.0 * $final_area / ($core_width * $core_height)}]
set target $::env(TARGET_UTILIZATION)
set tolerance 1.0
puts [format "floorplan: cells %.1f um2, %d flip-flops add %.1f um2 as scan, %.1f%% for tree and repair, %.1f%% for taps" \
    $cell_area $flops $flop_growth [expr {100 * $tree_and_repair}] [expr {100 * $taps}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, fixed" [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}] $core_width $core_height]
puts [format "floorplan: macros %.1f um2, final estimate %.1f um2, %.2f%% of the core against %s%%" \
    $macro_area $final_area $estimate $target]
if {abs($estimate - $target) > $tolerance} {
    error [format "floorplan: the netlist needs %.2f%% of the fixed core, outside %s%% +/- %.1f; the outline is fixed at RTL freeze, so change the netlist, not the outline" \
        $estimate $target $tolerance]
}
set rows [llength [$block getRows]]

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
# slice count. The group holds one tributary's west pins at the pin pitch, plus the 1 um margins of a band.
set absent [expr {$tributaries - $channels}]
set group_rows [expr {$absent ? int(ceil(($rx_pins / $tributaries * $::env(PIN_PITCH) + 2.0) / $row_height)) : 0}]

# Cut the core into a south strip, the spare pin groups and one band per slice, channel 0 north
# The strip's height is fixed with the outline, so the bands, and the pins centred in them, never move with the
# netlist. It must hold the shared logic at the target.
set strip_rows $::env(STRIP_ROWS)
set strip_need [expr {$shared_area * (1 + $tree_and_repair + $taps) / ($target / 100.0) / ($core_width * $row_height)}]
puts [format "floorplan: shared logic %.1f um2 needs %.1f of the strip's %d rows" $shared_area $strip_need $strip_rows]
if {$strip_need > $strip_rows} {
    error [format "floorplan: the shared logic needs %.1f rows at %s%%, more than the fixed strip of %d" \
        $strip_need $target $strip_rows]
}
set band_rows [expr {($rows - $strip_rows - $absent * $group_rows) / $channels}]
set strip_rows [expr {$rows - $channels * $band_rows - $absent * $group_rows}]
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
