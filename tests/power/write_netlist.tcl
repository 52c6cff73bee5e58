# Gate-level netlist of a placed or final database, for the power simulation
read_db $::env(POWER_DB)
write_verilog $::env(POWER_NETLIST)
