# Trunk layers and constraints for routing

# Keep the clock trunk on its layers
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}
set_wire_rc -clock -layer M5

# Keep M7 along the spine for the trunk
# Signal and leaf clock wires on the spine's M7 tracks made the 0.16 um trunk jog from track to track, and one jog
# left a spacing violation between two of its own wide segments. The global router sees a fifth of M7's tracks
# there, so other nets take M7 beside the spine rather than in it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set spine_low {}
set spine_high {}

# Follow a trunk of matched legs to its spine, which also takes the pin's leg down from the north edge
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK) eq "matched"} {
    set split [$block findInst clk_trunk_1_buf]
    set spine_x [expr {([lindex [$split getLocation] 0] + [[$split getMaster] getWidth] / 2.0) / $dbu}]
    set spine_high [expr {double([lindex [[$block findInst clk_trunk_0_buf] getLocation] 1]) / $dbu}]
}
foreach net [$block getNets] {
    if {![string match clk_trunk_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs(double($x) / $dbu - $spine_x) < 5.0} {
            set y [expr {double($y) / $dbu}]
            set spine_low [expr {$spine_low eq "" ? $y : min($spine_low, $y)}]
            set spine_high [expr {$spine_high eq "" ? $y : max($spine_high, $y)}]
        }
    }
}
if {$spine_low eq ""} {
    error "route: no trunk buffer found on the spine at x $spine_x um"
}
set_global_routing_region_adjustment [list [expr {$spine_x - 2.5}] $spine_low [expr {$spine_x + 2.5}] $spine_high] \
    -layer M7 -adjustment 0.8
puts [format "route: M7 kept for the trunk from y %.1f to %.1f um along x %.1f um" $spine_low $spine_high $spine_x]
