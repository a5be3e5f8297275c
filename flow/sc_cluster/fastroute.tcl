# Global routing layers of sc_cluster
# M5 and M6 run over the SRAMs, whose obstructions end at M4, and M6 also
# carries the supply straps, which global routing already counts as
# blockages. These and M3 get smaller reserves than the stock quarter,
# which left the mouths of the weight SRAMs' channels short of vertical
# tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -signal M2-M6 -clock M4-M6
