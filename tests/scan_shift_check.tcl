# Flat netlist of a database, for the scan shift simulation
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
