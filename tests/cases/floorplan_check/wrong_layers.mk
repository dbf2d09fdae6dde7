# ============================================================================
# wrong_layers.mk: flow settings that route signals up to M8
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
