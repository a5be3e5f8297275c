# Global routing layers of sc_top
set_global_routing_layer_adjustment M2-M7 0.25
# The buses to the clusters run north and south in the band, where the
# vertical layers were the first to pass the quarter's reserve
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M7 0.20
# Clock trunks on the two top layers, whose resistance per micron is about
# 60% of that of M4 and M5
set_routing_layers -signal M2-M7 -clock M6-M7
