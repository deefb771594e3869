# Placed timing, DEF and chain list

set placed_dir $::env(PLACED_DIR)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)

# Read both corners
define_corners slow fast
foreach corner {slow fast} {
    set speed [dict get {slow SS fast FF} $corner]
    foreach flavour {LVT SLVT RVT} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${speed}_nldm_*.lib*] {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(PLACED_DB)
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
set summary [open $placed_dir/summary_$mode.txt w]
foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $placed_dir/${mode}_${corner}_$delay.rpt
    puts $summary [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $mode $corner \
        [dict get {max setup min hold} $delay] [worst_slack -$delay -corner $corner] \
        [total_negative_slack -$delay -corner $corner]]
    foreach path [lrange [find_timing_paths -corner $corner -path_delay $delay -group_path_count 5 -sort_by_slack] 0 4] {
        puts $summary [format "  %-60s %-60s %8.1f" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $placed_dir/${mode}_electrical.rpt
report_design_area

# Write the placed layout once, from the functional run
if {$mode eq "func"} {
    write_def $placed_dir/dinant_dmp.def
    file copy -force [file dirname $::env(PLACED_DB)]/scan_chains.txt $placed_dir/scan_chains.txt
}
