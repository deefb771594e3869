# Pin placement by edge and band

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Return the span of a band or spare pin group in microns, less a margin at each end
proc channel_span {block dbu channel} {
    set region [$block findRegion band_$channel]
    if {$region eq "NULL"} {
        set region [$block findRegion pins_$channel]
    }
    set box [lindex [$region getBoundaries] 0]
    set margin 1.0
    list [expr {double([$box yMin]) / $dbu + $margin}] [expr {double([$box yMax]) / $dbu - $margin}]
}

# Return the port names of one channel's slice of a packed bus
proc channel_bits {bus width channel} {
    set names {}
    for {set bit [expr {$width * $channel}]} {$bit < $width * ($channel + 1)} {incr bit} {
        lappend names [get_full_name [get_ports "$bus\[$bit\]"]]
    }
    return $names
}

# Fix the core clock at the north-west corner
place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$die_top - 2.0}]] -force_to_die_boundary

# Keep framer pins on the west and analyzer pins on the east, each channel in its band or pin group
set tributaries [llength [get_ports {rx_valid[*]}]]
for {set channel 0} {$channel < $tributaries} {incr channel} {
    lassign [channel_span $block $dbu $channel] low high
    set framer [concat [channel_bits rx_data 128 $channel] [channel_bits rx_valid 1 $channel] \
        [channel_bits rx_frame_start 1 $channel] [channel_bits rx_cm 14 $channel]]
    set_io_pin_constraint -pin_names $framer -region left:$low-$high
    set analyzer [concat [channel_bits tx_data 132 $channel] [channel_bits tx_valid 1 $channel] \
        [channel_bits tx_event 8 $channel]]
    set_io_pin_constraint -pin_names $analyzer -region right:$low-$high
}

# Put the register port, resets, register clock and scan on the south edge
set south [lmap port [get_ports {reg_* rst_* clk_reg scan_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $south -region bottom:*

# Place the rest for wire length within those edges
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
