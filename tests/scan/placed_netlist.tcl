# Placed netlist for simulation

read_db $::env(PLACED_DB)

# Leave out the taps, which have no pins and no model
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(NETLIST)
