# Routing settings of the hand-written cluster case
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
