# Verilog netlist of a placed or routed database, for the gate-level simulations
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
