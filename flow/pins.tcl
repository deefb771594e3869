# Pins in a fixed order

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
# Hooks run inside a proc, so the values that the procs below share are global
set ::die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set ::pin_pitch $::env(PIN_PITCH)
set pitch $::pin_pitch
set corner 2.0

# Return the first track and the step of a layer's grid, in microns
proc track_grid {block layer axis} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([lindex $lines 0]) / $dbu}] [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
}

# Return a position moved onto the nearest track
proc on_track {position grid} {
    lassign $grid first step
    expr {$first + round(($position - $first) / $step) * $step}
}

# Return the y span of a band or spare pin group in microns
proc channel_span {block dbu channel} {
    set region [$block findRegion band_$channel]
    if {$region eq "NULL"} {
        set region [$block findRegion pins_$channel]
    }
    if {$region eq "NULL"} {
        error "pins: tributary $channel has no band or pin group"
    }
    set box [lindex [$region getBoundaries] 0]
    list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Return the port names of one tributary's slice of a packed bus, in ascending bit order
proc channel_bits {bus width channel} {
    set names {}
    for {set bit [expr {$width * $channel}]} {$bit < $width * ($channel + 1)} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Return the bits of a bus from 0 up
proc bus_bits {bus width} {
    channel_bits $bus $width 0
}

# Place a group of pins on the west or east edge, north to south from a first y
proc place_column {names side first_y} {
    set x [expr {$side eq "west" ? 0.0 : $::die_width}]
    set y $first_y
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.084 0.024} -force_to_die_boundary
        set y [expr {$y - $::pin_pitch}]
    }
}

# Place a group of pins on the south edge, west to east from a first x
proc place_row {names first_x} {
    set x $first_x
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x 0.0] -pin_size {0.024 0.084} -force_to_die_boundary
        set x [expr {$x + $::pin_pitch}]
    }
}

# Put the core clock at the north-west corner
set m4_grid [track_grid $block M4 y]
place_pin -pin_name clk_core -layer M4 -location [list 0.0 [on_track [expr {$die_top - $corner}] $m4_grid]] \
    -pin_size {0.084 0.024} -force_to_die_boundary

# Centre each tributary's framer and analyzer pins in its band or pin group
# The order inside a group never depends on the slice count, so a top keeps its buses whatever NUM_CHANNELS is.
set tributaries [llength [get_ports {rx_valid[*]}]]
for {set channel 0} {$channel < $tributaries} {incr channel} {
    lassign [channel_span $block $dbu $channel] low high
    set middle [expr {($low + $high) / 2.0}]
    set framer [concat [list "rx_valid\[$channel\]" "rx_frame_start\[$channel\]"] [channel_bits rx_cm 14 $channel] \
        [channel_bits rx_data 128 $channel]]
    set analyzer [concat [list "tx_valid\[$channel\]"] [channel_bits tx_event 8 $channel] [channel_bits tx_data 132 $channel]]
    foreach names [list $framer $analyzer] side {west east} {
        set first_y [on_track [expr {$middle + ([llength $names] - 1) * $pitch / 2.0}] $m4_grid]
        if {$first_y > $high || $first_y - ([llength $names] - 1) * $pitch < $low} {
            error "pins: the $side pins of tributary $channel do not fit between y $low and $high um"
        }
        place_column $names $side $first_y
    }
    puts [format "pins: tributary %d, %d framer and %d analyzer pins centred on y %.3f um" $channel [llength $framer] \
        [llength $analyzer] $middle]
}

# Put the scan inputs at the south-west corner, the register port in the middle and the scan outputs at the south-east
# Each chain is stitched from the west end of its rows to the east end, so its input and output sit at those ends.
set m5_grid [track_grid $block M5 x]
set scan_in [bus_bits scan_in 32]
set middle [concat {scan_en clk_reg rst_reg_n rst_core_n reg_req reg_we} [bus_bits reg_addr 16] [bus_bits reg_wdata 32] \
    reg_ack [bus_bits reg_rdata 32]]
set scan_out [bus_bits scan_out 32]
place_row $scan_in [on_track $corner $m5_grid]
place_row $middle [on_track [expr {($::die_width - ([llength $middle] - 1) * $pitch) / 2.0}] $m5_grid]
place_row $scan_out [on_track [expr {$::die_width - $corner - ([llength $scan_out] - 1) * $pitch}] $m5_grid]
puts "pins: south edge, [llength $scan_in] scan inputs, [llength $middle] register, reset and clock pins, [llength $scan_out] scan outputs"

# Fail on any signal pin left unplaced
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes [$bterm getBPins]
    if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] pins have no place in the order: [lrange $unplaced 0 9]"
}
