# Global routing layers with almost no room left, so the change overflows
set_global_routing_layer_adjustment M2-M7 0.97
set_routing_layers -signal M2-M7 -clock M6-M7
