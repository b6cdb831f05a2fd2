# Netlist of a layout database

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
puts "netlist: $::env(NETLIST_DB) written to $::env(NETLIST_FILE)"
