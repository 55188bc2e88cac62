# expect: FAIL layers: MAX_ROUTING_LAYER M7 is above the specification's M6
export MAX_ROUTING_LAYER = M7
