# ============================================================================
# hbmc_top.layout.west_pins.sed
# Deliberate bad input: axi_awvalid moved off the west edge
# ============================================================================

/^    - axi_awvalid + NET /,/ ;$/s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 200016 \1 )/
