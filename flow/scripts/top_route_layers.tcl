# Top global routing capacity by layer

# The top logic runs out of vertical room on M3 and M5 at global routing, between its cells
# and u_bank0's west pins, while M7 stays under 5% used. Detailed routing cleared the same
# area with 53 gcell edges over the partition's reserves (run 102), so the top reserves less
# of the vertical layers.
# M2 reserves a fifth: on the routed partition's views the one edge left over capacity was
# a single M2 track 8 um west of u_bank0's pins (run 256), while M2 is a ninth used.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
# M5 keeps no reserve: the one edge left over capacity was a single M5 track beside the west
# pins of an R0 register file (run 249), where M5 is the vertical layer of the pin access,
# while M5 is a fifth used over the whole top.
set_global_routing_layer_adjustment M5 0.0
# Over the writeback register files M6 is the only horizontal layer, and their own M6 straps
# take an eighth of it. The last edges over capacity crossed the R0 copies there (run 211).
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.05
