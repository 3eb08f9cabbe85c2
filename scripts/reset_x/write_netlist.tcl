# Verilog netlist of a placed database, a stand-in until the final netlist exists
read_db $::env(RESET_X_DB)
write_verilog $::env(RESET_X_NETLIST)
