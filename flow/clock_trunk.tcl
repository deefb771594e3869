# Core clock trunk

# Share the layout with the procs below
# The flow sources this hook inside a proc.
global block dbu trunk_master site_width row_height macro_boxes trunk_count trunk_nets taps tap_nets spine_x
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Threshold class of every clock buffer, LVT unless the settings name another
set tree_class [expr {[info exists ::env(TREE_CLASS)] ? $::env(TREE_CLASS) : "L"}]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_$tree_class]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Keep the flow's cell bars and build every tree from buffers of the tree's class
# The flow sets its bars only after this hook, and the builder otherwise takes SLVT and RVT buffers.
set_dont_use $::env(DONT_USE_CELLS)
set tree_buffers [lmap size {4 6f 8 12f 16f 24} {string cat BUFx $size _ASAP7_75t_ $tree_class}]
set tree_args [list -buf_list $tree_buffers -apply_ndr none]

# Bar other threshold classes from the tree where the settings ask for it
# The builder balances a gated tree against the tap tree above it by swapping its buffers for another class, and
# a branch of one class then scales differently from SS to FF than the trees of another beside it. The bar is
# lifted after the balancing step, so that repair may still use these cells on data paths.
if {[info exists ::env(TREE_DONT_USE)]} {
    set_dont_use [get_lib_cells $::env(TREE_DONT_USE)]
}
if {[info exists ::env(TREE_BUILDER_ARGS)]} {
    lappend tree_args {*}$::env(TREE_BUILDER_ARGS)
}

# Estimate clock wires on M5
# The platform's clock wire value is for the lower layers and makes every tree far too slow.
set_wire_rc -clock -layer M5

# Place each SRAM clock gate between the clock pins that it drives
# A bank's two macros face each other across a channel with their pins on its edges, so the gate drives both
# pins without a buffer. The tree builder leaves these nets alone, and the balancing step moves the gates' inputs.
set macro_gate_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    if {![llength $pins]} continue
    if {[llength $pins] != [llength [$net getITerms]] - 1} {
        error "trunk: [$inst getName] drives macro clock pins and other cells"
    }
    set x 0
    set y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / double([llength $pins] * $dbu) - [[$inst getMaster] getWidth] / 2.0 / $dbu}]
    set y [expr {$y / double([llength $pins] * $dbu)}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend macro_gate_nets [$net getName]
}
puts "trunk: [llength $macro_gate_nets] SRAM clock gates placed beside their pins"

# Find the bands, their macro rows and the south strip
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.5}] [expr {[$box yMin] / double($dbu) - 1.5}] \
            [expr {[$box xMax] / double($dbu) + 1.5}] [expr {[$box yMax] / double($dbu) + 1.5}]]
    }
}
set bands {}
for {set channel 0} {[set region [$block findRegion band_$channel]] ne "NULL"} {incr channel} {
    set box [lindex [$region getBoundaries] 0]
    lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set south_top [lindex $bands end 0]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# Return a point moved off any macro to the nearer of its edges inside the core
proc clear_of_macros {x y} {
    set top [expr {[[$::block getCoreArea] yMax] / double($::dbu)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            if {$y1 - $y < $y - $y0 && $y1 + 0.6 < $top} {
                return [list $x [expr {$y1 + 0.6}]]
            }
            return [list $x [expr {$y0 - 0.6}]]
        }
    }
    list $x $y
}

# Place one tap in the middle of each band's logic area and one in the south strip
# A band's logic area runs from its south edge to the foot of its macro row.
set taps {}
foreach band $bands {
    lassign $band bottom top
    set foot $top
    foreach box $macro_boxes {
        if {[lindex $box 1] > $bottom && [lindex $box 1] < $foot} {
            set foot [lindex $box 1]
        }
    }
    lappend taps [list $centre_x [expr {($bottom + $foot) / 2.0}]]
}
lappend taps [list $centre_x [expr {([$core yMin] / double($dbu) + $south_top) / 2.0}]]
if {[llength $taps] != [llength $bands] + 1} {
    error "trunk: expected a tap for each of [llength $bands] bands and the strip, found [llength $taps]"
}

# Find each sink's tap, the strip's for a sink below every band
set root_net [$block findNet clk_core]
set band_count [llength $bands]
set sinks {}
set loads [lrepeat [llength $taps] 0]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set y [expr {[lindex [$inst getOrigin] 1] / double($dbu)}]
    set index $band_count
    for {set band 0} {$band < $band_count} {incr band} {
        if {$y >= [lindex $bands $band 0]} {
            set index $band
            break
        }
    }
    lappend sinks [list $inst [$iterm getMTerm] $index]
    lset loads $index [expr {[lindex $loads $index] + 1}]
}

# Serve a sparse strip from the last band's tap
# A strip tap costs the split a leg as long as the route to the farthest band. With four slices the strip is 42 rows
# and placement leaves it few or no core registers, so under 100 sinks it gets no tap of its own, and its sinks,
# within 20 um of band 3, hang on that band's tree.
if {[lindex $loads end] < 100} {
    lset loads end-1 [expr {[lindex $loads end-1] + [lindex $loads end]}]
    lset loads end 0
    set sinks [lmap sink $sinks {lreplace $sink 2 2 [expr {min([lindex $sink 2], $band_count - 1)}]}]
}
set used {}
for {set index 0} {$index < [llength $taps]} {incr index} {
    if {[lindex $loads $index] > 0} {
        lappend used $index
    }
}

# Split point
# The split drives every tap buffer along one north-south spine. It stands halfway along the route from the pin to
# the farthest tap, so that the pin's buffer and the split each drive about half of that route and the farthest tap
# is three buffers from the pin. The taps nearer the pin come early and are delayed once the trees are built.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_point [list [expr {[$pin_box xMax] / double($dbu) + 1.0}] [expr {[$pin_box yMin] / double($dbu) - 1.0}]]
set across [expr {abs($centre_x - [lindex $pin_point 0])}]
set farthest [expr {$across + [lindex $pin_point 1] - [lindex $taps [lindex $used end] 1]}]
set split [clear_of_macros $centre_x [expr {[lindex $pin_point 1] - max($farthest / 2.0 - $across, 0.0)}]]

# Make a placed trunk buffer that drives a new net
set trunk_count 0
set trunk_nets {}
proc trunk_buffer {x y input} {
    set name clk_trunk_$::trunk_count
    incr ::trunk_count
    set inst [odb::dbInst_create $::block $::trunk_master ${name}_buf]
    set x [expr {round(($x - 0.5) / $::site_width) * $::site_width}]
    set y [expr {round($y / $::row_height) * $::row_height}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_nets $net
    return $net
}

# Run a leg along the x axis first, with a repeater every 200 um of wire at most
# A BUFx16f stage costs more at SS than 200 um of the trunk's wide M7 after it, so the repeaters stand far apart.
proc trunk_leg {net from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / 200.0)) - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / ($stages + 1.0)}]
        if {$along <= abs($x1 - $x0)} {
            set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
        } else {
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]]
        }
        set net [trunk_buffer {*}[clear_of_macros {*}$point] $net]
    }
    return $net
}

# Drive a group of taps through splits whose two legs are equal in length
# The group's split stands on the spine, at the middle of the first and last tap of the group, and each half gets a
# split of its own until one tap is left. The two legs of every split then run the same length on the same layers.
proc matched_splits {net point indices} {
    global taps tap_nets spine_x
    if {[llength $indices] == 1} {
        set index [lindex $indices 0]
        dict set tap_nets $index [trunk_buffer {*}[lindex $taps $index] [trunk_leg $net $point [lindex $taps $index]]]
        return
    }
    set half [expr {[llength $indices] / 2}]
    foreach group [list [lrange $indices 0 $half-1] [lrange $indices $half end]] {
        set middle [list $spine_x [expr {([lindex $taps [lindex $group 0] 1] + [lindex $taps [lindex $group end] 1]) / 2.0}]]
        if {[llength $group] == 1} {
            matched_splits $net $point $group
        } else {
            matched_splits [trunk_buffer {*}$middle [trunk_leg $net $point $middle]] $middle $group
        }
    }
}

# Build the trunk from the pin
foreach iterm [$root_net getITerms] {
    $iterm disconnect
}
set net [trunk_buffer {*}$pin_point $root_net]
set tap_nets {}
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK) eq "matched"} {
    # Stand the spine west of the macro rows, near enough to the pin that its leg takes no repeater
    # Every tap is then the same number of buffers and the same length of wire from the pin.
    set count [llength $used]
    if {$count & ($count - 1)} {
        error "trunk: matched legs need a power of two taps, not $count"
    }
    set west_edge [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
    set middle_y [expr {([lindex $taps [lindex $used 0] 1] + [lindex $taps [lindex $used end] 1]) / 2.0}]
    set spine_x [expr {min($west_edge - 1.0, [lindex $pin_point 0] + 199.0 - ([lindex $pin_point 1] - $middle_y))}]
    set split [list $spine_x $middle_y]
    puts [format "trunk: matched legs from a split at %.1f %.1f" {*}$split]
    matched_splits [trunk_buffer {*}$split [trunk_leg $net $pin_point $split]] $split $used
} else {
    puts [format "trunk: split at %.1f %.1f" {*}$split]
    set split_net [trunk_buffer {*}$split [trunk_leg $net $pin_point $split]]
    foreach index $used {
        set tap [lindex $taps $index]
        dict set tap_nets $index [trunk_buffer {*}$tap [trunk_leg $split_net $split $tap]]
    }
}
puts "trunk: $trunk_count buffers"

# Hang each sink on the tap of its band, the south strip's on the last
foreach sink $sinks {
    lassign $sink inst mterm index
    [$inst findITerm [$mterm getName]] connect [dict get $tap_nets $index]
}
set tap_nets [lmap index $used {dict get $tap_nets $index}]
puts "trunk: sinks on the taps $loads"

# Give the trunk wide wires and double spacing
# Only the trunk gets the rule, and the routing stages keep it on M6 and M7. The leaf trees get none. The width
# tables of M6 and M7 go from 0.032 to 0.16 um, so a double width is not legal and the router would draw the trunk
# at the least width. The stub from the pin keeps the default rule, since a wide wire there reaches the die's edge.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 *2}
set trunk_names {}
foreach net $::trunk_nets {
    if {$net ni $tap_nets} {
        lappend trunk_names [$net getName]
    }
}
foreach name $trunk_names {
    assign_ndr -ndr clock_trunk -net $name
}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_*_buf [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
set_dont_touch [get_nets $trunk_names]

# Upsize the clock gates of large trees and of the SRAM clocks
# An ICGx2 that drives the root of a 3,000-sink tree takes 90 ps, which puts its registers far behind the rest.
# Two macro clock pins load a gate with about 50 fF, on which an ICGx2 took 136 ps at SS and 63 ps at FF, so the
# SRAM pins led their registers by 25 ps more at FF than at SS. Every clock gate takes the tree's class, so that a
# gated branch scales between corners as the ungated ones do.
set large_gate_master [$db findMaster ICGx5_ASAP7_75t_$tree_class]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ICG* $master_name]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > 500 || [$net getName] in $macro_gate_nets} {
        $inst swapMaster $large_gate_master
    } elseif {$tree_class ne "L"} {
        $inst swapMaster [$db findMaster [regsub {_L$} $master_name _$tree_class]]
    }
}

# Build the gated trees first, the innermost gates first
# Each call of the tree builder builds only the nets it is given. Built before the trees above them, the gated
# trees' delay is seen behind each clock gate, so the trees above are balanced against it.
proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && $depth < 8} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} break
        incr depth
        set net [[$driver findITerm CLK] getNet]
    }
    return $depth
}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net_name [[[$inst findITerm GCLK] getNet] getName]
    if {$net_name ni $macro_gate_nets} {
        dict lappend gated_nets [gate_depth $inst] $net_name
    }
}

foreach depth [lsort -integer -decreasing [dict keys $gated_nets]] {
    clock_tree_synthesis -clk_nets [dict get $gated_nets $depth] {*}$tree_args
    puts "trunk: [llength [dict get $gated_nets $depth]] gated trees built at gate depth $depth"
}

# Take each inner clock gate to the root of the gated tree above it
# Its own tree is a stage deeper than the others, so it is clocked at the outer gate's output instead of a leaf.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [gate_depth $inst] == 0} continue
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    [$inst findITerm CLK] connect $net
    puts "trunk: [$inst getName] clocked at the root [$net getName]"
}

# Leave the tap trees and the register clock's tree to the flow's call of the builder
set ::env(CTS_ARGS) [concat [list -clk_nets [concat [lmap net $tap_nets {$net getName}] clk_reg]] $tree_args]
