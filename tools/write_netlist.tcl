# laypnr -exit tools/write_netlist.tcl, with DB and NETLIST set: the database's netlist for equivalence
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
