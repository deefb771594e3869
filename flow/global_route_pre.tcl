# Layers and constraints for global routing

# Set the layers
source [file join [file dirname [info script]] route_layers.tcl]

# Read the constraints on the global-routing estimate
# The port budgets count from the register nearest the mean clock arrival, and the repair after global routing
# times the clock with the global-routing estimate. Read on the placement estimate, the reference of release 1.0
# came out 29 ps early at FF against that estimate, and the repair added that much hold delay to every framer input.
# A first global route gives the estimate that the repair will see, and the flow's own global route then follows.
global_route
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
set framer_hold {}
foreach port [get_ports {rx_*}] {
    set slack [get_property $port slack_min]
    if {$slack ne "INF"} {
        lappend framer_hold $slack
    }
}
set framer_hold [lsort -real $framer_hold]
puts [format "route: framer inputs' hold before repair, worst %.1f ps, median %.1f ps" [lindex $framer_hold 0] \
    [lindex $framer_hold [expr {[llength $framer_hold] / 2}]]]
