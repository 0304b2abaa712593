# ============================================================================
# hbmc_slice.settings.routing_layers.sed
# Deliberate bad input: signal routing up to M7
# ============================================================================

s/^\(set signal_layers *\)M\([0-9]\)-M6$/\1M\2-M7/
