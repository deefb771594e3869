# Trunk routing layers

# Keep the clock trunk on M6 and M7
# The layer range is set again at each stage, because a saved database does not keep it.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_trunk_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_names [$net getName]
    }
}
lappend trunk_names clk_core
set_net_routing -layers M6-M7 $trunk_names
puts "route: [llength $trunk_names] trunk nets kept on M6 and M7"
