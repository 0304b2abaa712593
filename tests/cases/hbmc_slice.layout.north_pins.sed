# ============================================================================
# hbmc_slice.layout.north_pins.sed
# Deliberate bad input: xb_req_valid moved to the west edge
# ============================================================================

/^    - xb_req_valid + NET /,/ ;$/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 12 40008 )/
