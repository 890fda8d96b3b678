# Netlist of a stage database, for the project's own simulations
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
