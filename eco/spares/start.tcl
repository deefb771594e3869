# Release 2.1 before fill

read_db $::env(SPARE_SOURCE_DB)
set block [ord::get_db_block]

# Take out the fill that the ECO put back
# The fill is the stage's own list in every flavour, so taps and every logic cell stay.
set removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spares start: $removed fill cells removed, [llength [$block getInsts]] cells left"

write_db $::env(SPARE_START_DB)
