read_db $::env(GATESIM_DB)
write_verilog $::env(GATESIM_NETLIST)
