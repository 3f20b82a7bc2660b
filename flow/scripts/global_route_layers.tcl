# Global routing capacity by layer

# Reserve less of M4 and above than of M2 and M3. The upper layers carry the long straight
# wires of the lanes and the macro buses, with few vias and no pin access, so detailed
# routing can fill more of their tracks.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
