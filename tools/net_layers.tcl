# Net layer range

# laypnr keeps a net within a layer range with its own set_net_routing, which its routers
# and repairs follow; OpenROAD has no such command for one net.
proc keep_net_layers { layers nets } {
  set_net_routing -layers $layers $nets
}
