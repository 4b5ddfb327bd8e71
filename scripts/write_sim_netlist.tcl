# Taps, fill and decaps have no function, so the simulation netlist leaves them out.
read_db $::env(STAGE_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
