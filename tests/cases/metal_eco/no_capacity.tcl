# Global routing layers with no room left, so the change overflows. At 0.97
# the 2.0 layout of outline A still held the change with no edge over.
set_global_routing_layer_adjustment M2-M7 1.0
set_routing_layers -signal M2-M7 -clock M6-M7
