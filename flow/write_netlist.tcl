# Tap cells carry no function, so the netlist for the equivalence check leaves them out.
read_db $::env(STAGE_DB)
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_NETLIST)
