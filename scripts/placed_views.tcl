# Placed netlist and estimated parasitics

# Read the placed level
read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# Estimate the wires from the placement
source $::env(VIEWS_RC)
estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)

# Write the netlist
write_verilog $::env(VIEWS_NETLIST)
puts "placed views: wrote $::env(VIEWS_NETLIST) and $::env(VIEWS_SPEF)"
