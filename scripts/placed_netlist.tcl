# Netlist of a placed level

# Read the level
read_db $::env(NETLIST_ODB)

# Write the netlist
write_verilog $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_ODB)"
