# Core clock balance

# Return the clock input and output pins of a tree buffer or clock gate
proc clock_pins {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
    }
    if {[string match BUF* $master]} {
        return [list [$inst findITerm A] [$inst findITerm Y]]
    }
    return {}
}

# Return the late arrival at the slow corner on a pin, moved by the correction of its branch
proc pin_arrival {iterm} {
    expr {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        + [net_offset [$iterm getNet]]}
}

# Return the correction of the branch that a clock net belongs to
# A net that the tree reading has not seen, such as a new feeder's output, takes that of the net above it.
proc net_offset {net} {
    global clock_offset
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        if {[info exists clock_offset([$net getName])]} {
            return $clock_offset([$net getName])
        }
        set above NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pins [clock_pins [$iterm getInst]]
                if {[llength $pins]} {
                    set above [[lindex $pins 0] getNet]
                }
            }
        }
        set net $above
    }
    return 0.0
}

# Read the tree of clk_core from the pin down
# Each net gets its driver, the cells and sinks it drives, and its domain, the list of clock gates above it. A cell
# may move only to a net of its own domain, or the gating would change.
proc read_clock_tree {} {
    global clock_order clock_driver clock_cells clock_sinks clock_domain clock_offset branch_offset
    array unset clock_driver
    array unset clock_cells
    array unset clock_sinks
    array unset clock_domain
    array unset clock_offset
    set root [[ord::get_db_block] findNet clk_core]
    set clock_order [list $root]
    set clock_driver([$root getName]) NULL
    set clock_domain([$root getName]) {}
    set clock_offset([$root getName]) 0.0
    for {set index 0} {$index < [llength $clock_order]} {incr index} {
        set net [lindex $clock_order $index]
        set name [$net getName]
        set clock_cells($name) {}
        set clock_sinks($name) {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set pins [clock_pins $inst]
            if {[llength $pins] && [lindex $pins 0] eq $iterm} {
                set child [[lindex $pins 1] getNet]
                if {$child eq "NULL"} continue
                lappend clock_cells($name) $inst
                lappend clock_order $child
                set clock_driver([$child getName]) $inst
                set clock_domain([$child getName]) $clock_domain($name)
                set clock_offset([$child getName]) $clock_offset($name)
                if {[info exists branch_offset([$inst getName])]} {
                    set clock_offset([$child getName]) $branch_offset([$inst getName])
                }
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    lappend clock_domain([$child getName]) [$inst getName]
                }
            } elseif {[$iterm isClocked] && ![llength $pins]} {
                lappend clock_sinks($name) $iterm
            }
        }
    }
}

# Measure the earliest and latest sink below each net, bottom up
proc measure_clock_tree {} {
    global clock_order clock_cells clock_sinks clock_low clock_high
    estimate_parasitics -placement
    array unset clock_low
    array unset clock_high
    foreach net [lreverse $clock_order] {
        set name [$net getName]
        set low 1e30
        set high -1e30
        foreach iterm $clock_sinks($name) {
            set arrival [pin_arrival $iterm]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
        foreach inst $clock_cells($name) {
            set child [[lindex [clock_pins $inst] 1] getNet]
            set low [expr {min($low, $clock_low([$child getName]))}]
            set high [expr {max($high, $clock_high([$child getName]))}]
        }
        set clock_low($name) $low
        set clock_high($name) $high
    }
}

# Return true for the pin's net and the trunk nets above the taps
proc is_trunk_net {name} {
    global clock_driver clock_cells
    set driver $clock_driver($name)
    if {$driver eq "NULL"} {
        return 1
    }
    if {![string match clk_trunk_* [$driver getName]]} {
        return 0
    }
    foreach inst $clock_cells($name) {
        if {[string match clk_trunk_* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Return the distance in microns between two instances
proc distance {first second} {
    lassign [$first getOrigin] x0 y0
    lassign [$second getOrigin] x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Return the aim for the SRAM clock pins below a net, or an empty string where the net clocks registers too
# An SRAM pin aims at 8 ps ahead of the mean arrival of the registers that write the macro (for wclk) or send
# its read address and enable (for rclk), as far as the window allows. The gated SRAM branches led by 6 to 15 ps
# more at FF than at SS, and the leads spread by about 17 ps either way of the aim, so this keeps them within the
# specification's -15 to +30 ps at both corners.
proc sram_aim {net window_start window_end} {
    set pins [sinks_below $net]
    set total 0.0
    set count 0
    foreach pin $pins {
        set inst [$pin getInst]
        if {![[$inst getMaster] isBlock]} {
            return ""
        }
        set buses [expr {[[$pin getMTerm] getName] eq "rclk" ? "raddr_in ren_in" : "waddr_in wdata_in wmask_in"}]
        foreach bus $buses {
            foreach start [get_fanin -to [get_pins [$inst getName]/${bus}*] -startpoints_only -flat] {
                set offset 0.0
                set start_net [get_nets -quiet -of_objects $start]
                if {[llength $start_net] == 1} {
                    set offset [net_offset [sta::sta_to_db_net $start_net]]
                }
                set total [expr {$total + [get_property $start arrival_max_rise] + $offset}]
                incr count
            }
        }
    }
    if {!$count} {
        return ""
    }
    expr {min(max($total / $count - 8.0, $window_start + 3.0), $window_end - 3.0)}
}

# Return true for a clock gate that drives only SRAM clock pins
proc drives_macros {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    set sinks [[[$inst findITerm GCLK] getNet] getITerms]
    foreach iterm $sinks {
        if {$iterm ne [$inst findITerm GCLK] && ![[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    expr {[llength $sinks] > 1}
}

# Return the sink pins below a net
proc sinks_below {net} {
    global clock_cells clock_sinks
    set found $clock_sinks([$net getName])
    foreach inst $clock_cells([$net getName]) {
        lappend found {*}[sinks_below [[lindex [clock_pins $inst] 1] getNet]]
    }
    return $found
}

# Return the earliest and latest arrival on a list of pins
proc arrival_range {pins} {
    set arrivals [lsort -real [lmap pin $pins {pin_arrival $pin}]]
    list [lindex $arrivals 0] [lindex $arrivals end]
}

# Hang a tree cell on a net, fed through a new BUFx12f beside one of the net's loads or straight
# Fed, the long wire to the cell hangs on the new buffer and not on a tree net that clocks other registers.
proc hang_cell {inst net load fed} {
    global delay_count
    set input [lindex [clock_pins $inst] 0]
    $input disconnect
    if {!$fed} {
        $input connect $net
        return NULL
    }
    set block [ord::get_db_block]
    set name clk_delay_$delay_count
    incr delay_count
    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::tree_class] ${name}_buf]
    lassign [[$load getInst] getOrigin] x y
    $feeder setLocation $x $y
    $feeder setPlacementStatus PLACED
    [$feeder findITerm A] connect $net
    set fed_net [odb::dbNet_create $block $name]
    $fed_net setSigType CLOCK
    [$feeder findITerm Y] connect $fed_net
    $input connect $fed_net
    return $feeder
}

# Give a tree cell back its net
proc unhang_cell {inst feeder net} {
    set input [lindex [clock_pins $inst] 0]
    set fed_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$feeder ne "NULL"} {
        odb::dbInst_destroy $feeder
        odb::dbNet_destroy $fed_net
    }
}

# Bring a late clock gate earlier
# The candidates are the nets of the cell's own domain that have a load within 60 um, taken by the arrival at that
# load plus 17 ps for a feeding buffer and 0.1 ps/um for the wire beyond it. The four latest that are not much later
# than wanted are each tried fed and straight, and measured. A try is scored by how far the cell's last sink lies
# past the window or its aim and by how much it delays the latest sink of the tree, because a straight wire also
# slows the registers on the net it joins. The best try is kept if it gains 2 ps, and delay buffers make up the rest.
proc hang_earlier {inst aim window_end all_pins} {
    global clock_order clock_driver clock_cells clock_sinks clock_domain
    lassign [clock_pins $inst] input output
    set net [$input getNet]
    set pins [sinks_below [$output getNet]]
    lassign [arrival_range $pins] low high
    set wanted [expr {[pin_arrival $input] + $aim - ($low + $high) / 2.0}]
    set latest [lindex [arrival_range $all_pins] 1]
    set weight [expr {[drives_macros $inst] ? 1.0 : 0.1}]
    set centre [expr {($low + $high) / 2.0}]
    set before [expr {max($high - $window_end, 0.0) + $weight * max($centre - $aim, 0.0)
        + 0.05 * max($aim - $centre, 0.0)}]
    set candidates {}
    foreach candidate $clock_order {
        set name [$candidate getName]
        set driver $clock_driver($name)
        if {$candidate eq $net || $candidate eq [$output getNet] || [is_trunk_net $name]
            || $clock_domain($name) ne $clock_domain([$net getName])} {
            continue
        }
        set span 1e30
        foreach load [concat $clock_sinks($name) [lmap cell $clock_cells($name) {lindex [clock_pins $cell] 0}]] {
            set load_span [distance [$load getInst] $inst]
            if {$load_span < $span} {
                set span $load_span
                set nearest $load
            }
        }
        set arrival [expr {[pin_arrival $nearest] + 17.0 + 0.1 * $span}]
        if {$span <= 60.0 && $arrival <= $wanted + 10.0} {
            lappend candidates [list $candidate $nearest $arrival]
        }
    }
    set best ""
    foreach candidate [lrange [lsort -real -decreasing -index 2 $candidates] 0 3] {
        lassign $candidate candidate_net load
        foreach fed {1 0} {
            set feeder [hang_cell $inst $candidate_net $load $fed]
            estimate_parasitics -placement
            lassign [arrival_range $pins] new_low new_high
            set centre [expr {($new_low + $new_high) / 2.0}]
            set score [expr {max($new_high - $window_end, 0.0) + $weight * max($centre - $aim, 0.0)
                + 0.05 * max($aim - $centre, 0.0) + 10.0 * max([lindex [arrival_range $all_pins] 1] - $latest, 0.0)}]
            if {$best eq "" || $score < [lindex $best 4]} {
                set best [list $candidate_net $load $fed $centre $score]
            }
            unhang_cell $inst $feeder $net
        }
    }
    estimate_parasitics -placement
    if {$best eq "" || [lindex $best 4] > $before - 2.0} {
        return ""
    }
    set feeder [hang_cell $inst {*}[lrange $best 0 2]]
    if {$feeder ne "NULL"} {
        $feeder setDoNotTouch 1
    }
    estimate_parasitics -placement
    return $best
}

# Put a chain of delay buffers in front of a tree cell
# A trunk net is held with dont_touch, which also bars new connections, so the hold is lifted for the edit.
proc insert_delay {inst master count} {
    global delay_count
    set block [ord::get_db_block]
    set input [lindex [clock_pins $inst] 0]
    set net [$input getNet]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    set first $net
    lassign [$inst getOrigin] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set name clk_delay_$delay_count
        incr delay_count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setDoNotTouch 1
    }
    $input disconnect
    $input connect $net
    $first setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
}

# Share the tree with the procs above
# The flow sources the post-tree hook inside a proc.
global clock_order clock_driver clock_cells clock_sinks clock_domain clock_low clock_high delay_count tree_class
global clock_offset branch_offset
set delay_count 0
set tree_class [expr {[info exists ::env(TREE_CLASS)] ? $::env(TREE_CLASS) : "L"}]
set report [open $::env(REPORTS_DIR)/clock_balance.txt w]

# Read the corrections of the taps and clock gates, where the settings name a table
# Each gives how much later the registers below a cell arrived on sign-off's extraction, at SS and FF together,
# than on the placement estimate, against the tree as a whole. Every arrival below the cell is moved by it.
array unset branch_offset
if {[info exists ::env(CLOCK_OFFSETS)]} {
    set table [open $::env(CLOCK_OFFSETS)]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]]} {
            error "balance: $::env(CLOCK_OFFSETS) has a line that is not a correction: $line"
        }
        set branch_offset([lindex $fields 0]) [lindex $fields 1]
    }
    close $table

    # Stop on a table of another netlist
    # Every tap and clock gate must have its line and every line its cell, so that a gate added, renamed or
    # removed since the table was drawn stops the step instead of balancing on nothing.
    set block [ord::get_db_block]
    foreach name [array names branch_offset] {
        if {[$block findInst $name] eq "NULL"} {
            error "balance: $::env(CLOCK_OFFSETS) names $name, which this netlist lacks"
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {([string match ICG* [[$inst getMaster] getName]] || [string match clk_trunk_*_buf $name])
            && ![info exists branch_offset($name)]} {
            error "balance: $::env(CLOCK_OFFSETS) has no correction for $name"
        }
    }
    puts "balance: [array size branch_offset] branch corrections from $::env(CLOCK_OFFSETS)"
}

# Measure the tree as built
read_clock_tree
measure_clock_tree
puts [format "balance: clk_core sinks %.1f to %.1f ps before balancing" $clock_low(clk_core) $clock_high(clk_core)]
puts $report [format "Before balancing: clk_core sinks %.1f to %.1f ps" $clock_low(clk_core) $clock_high(clk_core)]

# Sort the tree cells
# Gates on a tap net stay where the tree builder put them, and they, the registers below them and the ungated
# registers are fixed. The other gates, the SRAM clock gates among them, may move to another net of their domain.
set movable_cells {}
set fixed_pins {}
array set below_movable {}
foreach net $clock_order {
    set name [$net getName]
    if {![info exists below_movable($name)]} {
        set below_movable($name) 0
    }
    if {!$below_movable($name)} {
        lappend fixed_pins {*}$clock_sinks($name)
    }
    foreach inst $clock_cells($name) {
        set gate [expr {[string match ICG* [[$inst getMaster] getName]]
            && ![string match clk_trunk_* [$clock_driver($name) getName]]}]
        set movable [expr {![is_trunk_net $name] && $gate}]
        if {$movable} {
            lappend movable_cells $inst
        }
        set below_movable([[[lindex [clock_pins $inst] 1] getNet] getName]) [expr {$below_movable($name) || $movable}]
    }
}

# Set the window below the latest fixed register
# The window is 36 ps wide on the placed estimate, unless BALANCE_WINDOW_PS sets it. Extraction moved single
# branches of the three-channel tree by up to 12 ps against the mean, which keeps the routed window inside the
# specification's 60 ps with room for sign-off's parasitics.
set window_width [expr {[info exists ::env(BALANCE_WINDOW_PS)] ? $::env(BALANCE_WINDOW_PS) : 36.0}]
set window_end [lindex [arrival_range $fixed_pins] 1]
set window_start [expr {$window_end - $window_width}]
puts [format "balance: window %.1f to %.1f ps, %d gates may move" $window_start $window_end \
    [llength $movable_cells]]
set all_pins [sinks_below [[ord::get_db_block] findNet clk_core]]

# Bring the late gates earlier
# The registers of a gate aim at the middle of the window.
foreach inst $movable_cells {
    set child [[lindex [clock_pins $inst] 1] getNet]
    set aim [sram_aim $child $window_start $window_end]
    if {$aim eq ""} {
        set aim [expr {($window_start + $window_end) / 2.0}]
    }
    if {($clock_low([$child getName]) + $clock_high([$child getName])) / 2.0 < $aim + 4.0} continue
    set from [[[lindex [clock_pins $inst] 0] getNet] getName]
    set from_offset [net_offset [[lindex [clock_pins $inst] 0] getNet]]
    set best [hang_earlier $inst $aim $window_end $all_pins]
    if {$best ne ""} {
        # Keep the gate's own part of its correction and give it the new net's part
        if {[info exists branch_offset([$inst getName])]} {
            set branch_offset([$inst getName]) [expr {$branch_offset([$inst getName]) - $from_offset
                + [net_offset [[lindex [clock_pins $inst] 0] getNet]]}]
        }
        set line "%s %s from %s, was on %s with sinks %.1f to %.1f ps, now %.1f ps in the middle, aim %.1f ps"
        set how [expr {[lindex $best 2] ? "fed" : "hung"}]
        puts $report [format $line [$inst getName] $how [[lindex $best 0] getName] $from $clock_low([$child getName]) \
            $clock_high([$child getName]) [lindex $best 3] $aim]
    }
}
read_clock_tree
measure_clock_tree

# Set the window again below the latest flip-flop
# A gate that no net within reach brings into the window moves its end. The SRAM pins keep to their aims instead,
# so that one SRAM clock gate left late cannot drag every branch of the tree after it.
set register_pins {}
foreach pin $all_pins {
    if {![[[$pin getInst] getMaster] isBlock]} {
        lappend register_pins $pin
    }
}
set window_end [lindex [arrival_range $register_pins] 1]
set window_start [expr {$window_end - $window_width}]
puts [format "balance: clk_core sinks %.1f to %.1f ps after the moves, window %.1f to %.1f ps" $clock_low(clk_core) \
    $clock_high(clk_core) $window_start $window_end]

# Delay the early branches, from the taps down
# A branch whose sinks all fit later in the window, or nearer its aim for a branch to one SRAM, gets a chain of
# delay buffers in front of its driver, the highest such branch first. Each step is the top of the delays measured
# for one buffer in front of a tree cell at SS, and a cell that drives registers adds 4 ps through its slower input,
# so a round falls short rather than over. Three rounds, each measured again, make up the shortfall.
set delay_steps [list BUFx6f_ASAP7_75t_$tree_class 17.0 BUFx4f_ASAP7_75t_$tree_class 19.0 BUFx3_ASAP7_75t_$tree_class 21.0 \
    BUFx2_ASAP7_75t_$tree_class 25.0]

# Bound a branch's delay by the SRAM clock gates below it, where the settings ask for it
# Otherwise a delay in front of a leaf that also drives an SRAM clock gate can carry that gate's pins past its aim,
# after the gate's own delay chain was sized. The branch is then delayed for its registers alone, and the SRAM
# gates below bound how far.
set sram_bound [expr {[info exists ::env(BALANCE_SRAM_BOUND)] && $::env(BALANCE_SRAM_BOUND)}]
proc register_span {window_start window_end} {
    global clock_order clock_cells clock_sinks clock_low clock_high register_low register_high sram_room
    array unset register_low
    array unset register_high
    array unset sram_room
    foreach net [lreverse $clock_order] {
        set name [$net getName]
        set low 1e30
        set high -1e30
        set room 1e30
        foreach iterm $clock_sinks($name) {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                set arrival [pin_arrival $iterm]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            }
        }
        foreach inst $clock_cells($name) {
            set child [[[lindex [clock_pins $inst] 1] getNet] getName]
            if {[drives_macros $inst]} {
                set aim [sram_aim [[lindex [clock_pins $inst] 1] getNet] $window_start $window_end]
                if {$aim ne ""} {
                    set room [expr {min($room, $aim + 3.0 - $clock_high($child))}]
                }
                continue
            }
            set low [expr {min($low, $register_low($child))}]
            set high [expr {max($high, $register_high($child))}]
            set room [expr {min($room, $sram_room($child))}]
        }
        set register_low($name) $low
        set register_high($name) $high
        set sram_room($name) $room
    }
}
global register_low register_high sram_room

for {set round 1} {$round <= 3} {incr round} {
    array unset shift
    set inserted 0
    if {$sram_bound} {
        register_span $window_start $window_end
    }
    foreach net $clock_order {
        set name [$net getName]
        if {![info exists shift($name)]} {
            set shift($name) 0.0
        }
        foreach inst $clock_cells($name) {
            set child [[lindex [clock_pins $inst] 1] getNet]
            set shift([$child getName]) $shift($name)
            if {[is_trunk_net $name] && [is_trunk_net [$child getName]]} continue
            set start $window_start
            set end $window_end
            set aim [sram_aim $child $window_start $window_end]
            if {$aim ne ""} {
                set start [expr {$aim - 3.0}]
                set end [expr {$aim + 3.0}]
            }
            set need [expr {$start - $clock_low([$child getName]) - $shift($name)}]
            set room [expr {$end - $clock_high([$child getName]) - $shift($name)}]
            if {$sram_bound && $aim eq ""} {
                set need [expr {$start - $register_low([$child getName]) - $shift($name)}]
                set room [expr {min($end - $register_high([$child getName]), $sram_room([$child getName])) - $shift($name)}]
            }
            if {$need <= 0.0 || $room < $need - 4.0} continue
            set extra [expr {[llength $clock_sinks([$child getName])] ? 4.0 : 0.0}]
            set best ""
            foreach {master delay} $delay_steps {
                for {set count 1} {$count <= 3} {incr count} {
                    set added [expr {$count * ($delay + $extra)}]
                    set miss [expr {abs($added - ($need + $room) / 2.0)}]
                    if {$added >= $need - 2.0 && $added <= $room + 2.0 && ($best eq "" || $miss < [lindex $best 3])} {
                        set best [list $master $count $added $miss]
                    }
                }
            }
            if {$best ne ""} {
                insert_delay $inst [lindex $best 0] [lindex $best 1]
                incr inserted [lindex $best 1]
                set shift([$child getName]) [expr {$shift($name) + [lindex $best 2]}]
            }
        }
    }
    read_clock_tree
    measure_clock_tree
    puts [format "balance: round %d, %d delay buffers, clk_core sinks %.1f to %.1f ps" $round $inserted \
        $clock_low(clk_core) $clock_high(clk_core)]
    puts $report [format "Round %d: %d delay buffers, clk_core sinks %.1f to %.1f ps" $round $inserted \
        $clock_low(clk_core) $clock_high(clk_core)]
    if {!$inserted} break
}
close $report

# Record each sink's estimate and the taps and gates above it
# The corrections for the next layout are drawn from this record and the extracted arrivals.
set branches [open $::env(REPORTS_DIR)/clock_branches.tsv w]
puts $branches "#pin\testimate_ss_ps\tcells"
foreach net $clock_order {
    foreach iterm $clock_sinks([$net getName]) {
        set cells {}
        set above $net
        while {$clock_driver([$above getName]) ne "NULL"} {
            set driver $clock_driver([$above getName])
            set driver_name [$driver getName]
            if {[string match ICG* [[$driver getMaster] getName]] || [string match clk_trunk_*_buf $driver_name]} {
                lappend cells $driver_name
            }
            set above [[lindex [clock_pins $driver] 0] getNet]
        }
        set raw [expr {[pin_arrival $iterm] - [net_offset $net]}]
        puts $branches [format "%s/%s\t%.2f\t%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $raw [join $cells " "]]
    }
}
close $branches
