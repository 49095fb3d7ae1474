read_db $::env(NETLIST_DATABASE)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
