# ============================================================================
# hbmc_slice.layout.supply_layers.sed
# Deliberate bad input: supply pins on M7
# ============================================================================

/^    - VDD + NET VDD /,/ ;$/s/+ LAYER M6 /+ LAYER M7 /
