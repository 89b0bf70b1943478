# Verilog netlist of one database, for the scan shift simulation in CI
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST)
