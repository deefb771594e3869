# Trunk layers and constraints for routing

# Keep the clock trunk on its layers
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}
set_wire_rc -clock -layer M5

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which the tree's repairs have moved since the
# saved SDC was written.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
