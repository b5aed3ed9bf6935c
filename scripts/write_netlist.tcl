# Physical cells have no simulation model, so they are left out.
read_db $::env(DATABASE)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(NETLIST)
