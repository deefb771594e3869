# Hand-off views

set platform $::env(PLATFORM_DIR)
set view_dir $::env(VIEWS_DIR)
set views $::env(VIEWS_WRITE)
file mkdir $view_dir

proc say {text} {
    puts "views: $text"
    flush stdout
}

# Read one corner's libraries
# Cells read twice take the delays of the last library read, so a second corner in the session would leak into the
# model. Each corner therefore has a session of its own.
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    foreach flavour {LVT SLVT RVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2\[12\]*.lib*] {
            read_liberty $file
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    say "read the $corner libraries"
}
read_db $::env(VIEWS_DB)

# Write the abstract
# Every layer in use is blocked over the whole die, M8 and its straps too. Only M9 is opened again below.
if {"lef" in $views} {
    set lef_file $view_dir/dinant_dmp.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Collect the supply pins on M9
    set block [ord::get_db_block]
    set top_layer [[ord::get_db_tech] findLayer M9]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $top_layer} {
                    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {![llength $pins]} {
        error "no pin shapes on M9"
    }

    # Keep the wide-metal spacing clear around each strap
    lassign [lindex $pins 0] x0 y0 x1 y1
    set spacing [$top_layer findV55Spacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
    set die [$block getDieArea]
    set grown {}
    set edges [list [$die xMin] [$die xMax]]
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set x0 [expr {max($x0 - $spacing, [$die xMin])}]
        set x1 [expr {min($x1 + $spacing, [$die xMax])}]
        lappend grown [list $x0 [expr {max($y0 - $spacing, [$die yMin])}] $x1 [expr {min($y1 + $spacing, [$die yMax])}]]
        lappend edges $x0 $x1
    }

    # Cover the rest of M9, one vertical slab at a time
    set edges [lsort -integer -unique $edges]
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set taken {}
        foreach box $grown {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend taken [list $y0 $y1]
            }
        }
        set bottom [$die yMin]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span y0 y1
            if {$y0 > $bottom} {
                lappend rects [list $left $bottom $right $y0]
            }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < [$die yMax]} {
            lappend rects [list $left $bottom $right [$die yMax]]
        }
    }

    # Replace the M9 obstruction of the written abstract
    # The abstract blocks M9 over the whole die, pins and all, which would keep the top's grid off them.
    set input [open $lef_file]
    set lines [split [read -nonewline $input] \n]
    close $input
    set obstruction [lsearch -exact $lines "  OBS"]
    set layer [lsearch -exact -start $obstruction $lines "    LAYER M9 ;"]
    if {$obstruction < 0 || $layer < 0} {
        error "the abstract has no M9 obstruction to replace"
    }
    set last $layer
    while {[string match "     RECT *" [lindex $lines $last+1]]} {
        incr last
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set shapes [lmap rect $rects {
        format "     RECT  %s ;" [join [lmap value $rect { expr {double($value) / $dbu} }]]
    }]
    set lines [lreplace $lines $layer+1 $last {*}$shapes]
    set output [open $lef_file w]
    puts $output [join $lines \n]
    close $output
    say "wrote the abstract with [llength $pins] M9 pin shapes and [llength $rects] M9 obstructions"
}

# Write the netlist without taps, fill and decap
# They are found as the cells without a signal pin, because the fill comes in every flavour that the rows hold.
if {"netlist" in $views} {
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
            if {![$master isBlock] && ![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_dir/dinant_dmp.v
    say "wrote the netlist without [llength $physical] kinds of physical cells"
}

# Read the functional constraints with the tree built
if {"liberty" in $views || "sdc" in $views} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    say "read the constraints"

    # Extract the routed wires
    # Extract only after the corner's cells are read. setRC.tcl gives via resistance in the Liberty's unit, and with
    # no library loaded a via stack on the clock trunk came out six times lower than in the flow's own parasitics.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $view_dir/dinant_dmp_$corner.spef
    read_spef $view_dir/dinant_dmp_$corner.spef
    say [format "wrote the %s parasitics, setup worst %.1f ps, hold worst %.1f ps" $corner \
        [worst_slack -max] [worst_slack -min]]
}

# Write the timing model
# Functional mode holds scan_en at 0, which would leave the model without arcs to the SE and clock-gate TE pins, so
# the case value is taken back for the model alone and put back before the constraints are written.
if {"liberty" in $views} {
    unset_case_analysis [get_ports scan_en]
    write_timing_model -library_name dinant_dmp_$corner -cell_name dinant_dmp $view_dir/dinant_dmp_$corner.lib
    set_case_analysis 0 [get_ports scan_en]
    say "wrote the $corner timing model"
}

# Write the constraints for the top
if {"sdc" in $views} {
    write_sdc $view_dir/dinant_dmp.sdc
    say "wrote the constraints"
}
