# Scan chains by location

set block [ord::get_db_block]
set chains 32
set register_chain 31

# Return the driving instance terminal of a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set source [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $source] getNet]
    }
    return ""
}

# Return whether a scan flop samples another clock domain or a reset pin, which makes it a synchronizer's first stage
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match rst_* [$bterm getName]]} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[string match SDFH* [[$source getMaster] getName]]} {
            return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
        }
        if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Sort the scan flops by clock domain
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y [first_stage $inst $domain]]
    switch -- $domain {
        clk_core { lappend core_flops $entry }
        clk_reg { lappend register_flops $entry }
        default { error "scan stitch: [$inst getName] is clocked from '$domain'" }
    }
}
puts "scan stitch: [llength $core_flops] core and [llength $register_flops] register flip-flops"

# Order flops slab by slab from the north, each slab west to east
# A chain fills about one slab, so it starts at the west end and ends at the east end, beside its scan_in and
# scan_out pin groups at the south-west and south-east corners.
proc slabs {flops slabs} {
    set flops [lsort -integer -decreasing -index 2 $flops]
    set per_slab [expr {int(ceil(double([llength $flops]) / $slabs))}]
    set ordered {}
    for {set slab 0} {$slab < $slabs} {incr slab} {
        set members [lrange $flops [expr {$slab * $per_slab}] [expr {($slab + 1) * $per_slab - 1}]]
        lappend ordered {*}[lsort -integer -increasing -index 1 $members]
    }
    return $ordered
}

# Cut the core order into balanced chains
# Each chain takes the rounded-up share and the last one the rest. Where that leaves the last chain short by more
# than the 2% that the floorplan check allows, the shortfall is spread, one flip-flop fewer on each of the last
# chains.
set core_order [slabs $core_flops [expr {$chains - 1}]]
set per_chain [expr {int(ceil(double([llength $core_order]) / ($chains - 1)))}]
set shortfall [expr {($chains - 1) * $per_chain - [llength $core_order]}]
set spread [expr {$shortfall > 1 + $per_chain / 50 ? $shortfall : 0}]
set first 0
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    set length [expr {$chain >= $chains - 1 - $spread ? $per_chain - 1 : $per_chain}]
    set members($chain) [lrange $core_order $first [expr {$first + $length - 1}]]
    incr first $length
}
set members($register_chain) [slabs $register_flops 1]

# Return the net on a pin, making one if the pin is open
proc net_on {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Remove the now unloaded tie and buffers that held a scan output
proc remove_tie {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        set next NULL
        if {[$inst findITerm A] ne "NULL"} {
            set next [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Return the net behind a new buffer at a scan input, placed at its pin
# The scan inputs drive nothing before stitching, so they got no port buffer with the others.
proc buffered_input {port chain} {
    set block [$port getBlock]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin] + 1000}]
    $buffer setPlacementStatus PLACED
    return $buffered
}

# Stitch each chain from its scan_in to its scan_out, keeping the scan outputs' port buffers
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops $members($chain)
    if {[lindex $flops end 3]} {
        set last [lindex [lsearch -all -exact -index 3 $flops 0] end]
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    }
    set net [buffered_input [$block findBTerm "scan_in\[$chain\]"] $chain]
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [net_on [$inst findITerm QN]]
        puts $record "$chain [$inst getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie $port_net
        $scan_out disconnect
        $scan_out connect $net
    }
    remove_tie $tie
}
close $record
puts "scan stitch: $chains chains of up to $per_chain flip-flops, register chain [llength $members($register_chain)]"

# Buffer every scan output at its pin
# The timing-driven placement takes out the synthesized port buffers before this hook runs, so a chain's last
# flip-flop would drive its port and its own logic on one net. A port already behind a buffer of its own is left.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffered 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set pin [$scan_out getBBox]
    set y [expr {min(max([$pin yMin], [[$block getCoreArea] yMin] + 1000), [[$block getCoreArea] yMax] - 1000)}]
    set x [expr {min(max([$pin xMin], [[$block getCoreArea] xMin] + 1000), [[$block getCoreArea] xMax] - 1000)}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports "scan_out\[$chain\]"] \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
}
puts "scan stitch: $buffered scan outputs buffered at their pins"

# Buffer scan_en at its pin
# Functional mode holds scan_en at a constant, so the placement's port buffering passes it by and the pin would
# drive the enable tree's first cells directly. Shift mode times it like any input, which wants a buffer there.
set scan_enable [$block findBTerm scan_en]
set enable_net [$scan_enable getNet]
set enable_loads [lsearch -all -inline -not [$enable_net getITerms] NULL]
set driver [driver_of $enable_net]
if {$driver ne "NULL"} {
    error "scan_en is driven by [[$driver getInst] getName] inside the block"
}
set pin [$scan_enable getBBox]
set x [expr {min(max([$pin xMin], [[$block getCoreArea] xMin] + 1000), [[$block getCoreArea] xMax] - 1000)}]
set y [expr {min(max([$pin yMin], [[$block getCoreArea] yMin] + 1000), [[$block getCoreArea] yMax] - 1000)}]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set enable_buffer [odb::dbInst_create $block $master scan_en_buffer]
$enable_buffer setLocation $x $y
$enable_buffer setPlacementStatus PLACED
set buffered_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $buffered_net
}
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm Y] connect $buffered_net
puts "scan stitch: scan_en buffered at its pin for [llength $enable_loads] loads"
