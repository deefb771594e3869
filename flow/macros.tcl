# Macro rows, bank pairs and halos

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Return the slice index in an instance name, or -1 for shared logic
proc slice_of {name} {
    foreach part [split [string map {\\ ""} $name] "./"] {
        if {[regexp -nocase {(slice|channel)\D*?(\d+)} $part -> kind index]} {
            return $index
        }
    }
    return -1
}

# Snap a coordinate onto a grid counted from an origin
proc snap {value origin step} {
    expr {$origin + int(floor(double($value - $origin) / $step)) * $step}
}

# Find the store macros by master, grouped by slice
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set by_slice [dict create]
foreach macro $macros {
    set name [[sta::sta_to_db_inst $macro] getName]
    dict lappend by_slice [slice_of $name] $name
}
set master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# Bank pairs face each other across a channel for the capture registers
set halo [expr {int(1.0 * $dbu)}]
set channel_width [expr {int(ceil(6.0 * $dbu / $site_width)) * $site_width}]
set pair_width [snap [expr {2 * $macro_width + $channel_width + 2 * $site_width - 1}] 0 $site_width]
set east_margin [expr {int(12.0 * $dbu)}]
set row_east [snap [expr {[$core xMax] - $east_margin}] [$core xMin] $site_width]
set row_west [snap [expr {[$core xMin] + 0.3 * ([$core xMax] - [$core xMin])}] [$core xMin] $site_width]
set least_gap [expr {2 * $halo + int(2.0 * $dbu)}]
if {$row_east - $row_west < 4 * $pair_width + 3 * $least_gap} {
    set row_west [snap [expr {max([$core xMin] + $halo + $site_width, $row_east - 4 * $pair_width - 3 * $least_gap)}] [$core xMin] $site_width]
}
set gap [snap [expr {($row_east - $row_west - 4 * $pair_width) / 3}] 0 $site_width]
puts [format "macros: pair %.3f um, channel %.3f um, gap %.3f um, row from x %.3f um" \
    [expr {double($pair_width) / $dbu}] [expr {double($channel_width) / $dbu}] \
    [expr {double($gap) / $dbu}] [expr {double($row_west) / $dbu}]]

# Return the first x at or east of a coordinate whose offset in 432 nm steps is one of the given ones
# Macro pins on other offsets could not be entered without spacing faults against the macro's own supply
# rectangles on M4. The offsets were found by routing: 162 and 216 nm for mirrored macros, 270 and 378 for others.
proc pin_aligned {x offsets} {
    for {set step 0} {$step < 432} {incr step 54} {
        if {[expr {($x + $step) % 432}] in $offsets} {
            return [expr {$x + $step}]
        }
    }
    error "macros: no site step puts $x on an offset of $offsets"
}

# Place each slice's eight macros along the north edge of its band
# Every eighth row edge also puts the macros' M4 pins on tracks, so place_macro leaves them on the rows.
dict for {slice names} $by_slice {
    if {$slice < 0 || [llength $names] != 8} {
        error "macros: slice $slice has [llength $names] store macros, expected 8"
    }
    set band [lindex [[$block findRegion band_$slice] getBoundaries] 0]
    set y [snap [expr {[$band yMax] - $halo - $macro_height}] [$core yMin] [expr {8 * $row_height}]]
    set names [lsort -dictionary $names]
    for {set bank 0} {$bank < 4} {incr bank} {
        set west_x [pin_aligned [expr {$row_west + $bank * ($pair_width + $gap)}] {162 216}]
        set east_x [snap [expr {$west_x + $macro_width + $channel_width + $site_width - 1}] [$core xMin] $site_width]
        set east_x [pin_aligned $east_x {270 378}]
        set west_macro [lindex $names [expr {2 * $bank}]]
        set east_macro [lindex $names [expr {2 * $bank + 1}]]
        place_macro -macro_name $west_macro -orientation MY \
            -location [list [expr {double($west_x) / $dbu}] [expr {double($y) / $dbu}]]
        place_macro -macro_name $east_macro -orientation R0 \
            -location [list [expr {double($east_x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Fix the macros and keep cells off a ring around each
foreach macro $macros {
    set inst [sta::sta_to_db_inst $macro]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    puts "macros: [$inst getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]"
}
