# Netlist of a placed database, standing in for the routed one
read_db $::env(LATENCY_DB)
write_verilog $::env(LATENCY_NETLIST)
