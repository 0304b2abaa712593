# ============================================================================
# hbmc_top.layout.supply_layers.sed
# Deliberate bad input: no supply straps on M8
# ============================================================================

# Only the plain stripes go, so that the vias down to M7 stay readable.
/^SPECIALNETS /,/^END SPECIALNETS/{
  /^ *NEW M8 [0-9]* + SHAPE STRIPE ( [0-9]* [0-9]* ) ( [0-9]* [0-9]* )$/d
}
