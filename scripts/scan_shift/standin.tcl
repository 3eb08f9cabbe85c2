# Writes the netlist of a placed database, the stand-in for the routed
# netlist until that exists. DB and OUT come from the environment.
read_db $::env(DB)
write_verilog $::env(OUT)
