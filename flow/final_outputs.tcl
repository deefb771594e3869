# Final DEF and netlist

read_db $::env(FINAL_DB)
write_def $::env(FINAL_DIR)/dinant_dmp.def

# Leave taps, fill and decap out of the netlist
# They have no signal pins, and the fill comes in every flavour that the rows hold.
set physical {TAPCELL_ASAP7_75t_L}
foreach flavour {L SL R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend physical ${cell}_ASAP7_75t_$flavour
    }
}
write_verilog -remove_cells $physical $::env(FINAL_DIR)/dinant_dmp.v
