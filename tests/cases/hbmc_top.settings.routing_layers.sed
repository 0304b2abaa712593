# ============================================================================
# hbmc_top.settings.routing_layers.sed
# Deliberate bad input: signal routing up to M8
# ============================================================================

s/^\(set signal_layers *\)M\([0-9]\)-M7$/\1M\2-M8/
