# Dirty route keeper

# Write the route before the flow's check of unrouted nets
# A first pass that is allowed past overflow can end with violations and open nets, and the
# flow would stop without writing its database. The finish and the first sign-off run then
# read this one, which is known to be dirty.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "route keep: wrote 5_2_route.odb with the route as it stands"
