# =============================================================================
# routing_above_m7.mk  Fault: signal routing allowed on M8
# =============================================================================

# deliberate test bug: appended to a copy of flow/config.mk
export MAX_ROUTING_LAYER = M8
