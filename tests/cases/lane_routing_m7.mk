# Lane routing settings with the ceiling one layer too high

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
