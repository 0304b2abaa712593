# ============================================================================
# hbmc_top.layout.dfi2_bump_order.sed
# Deliberate bad input: dfi2_row_valid beyond its slice's east end
# ============================================================================

/^    - dfi2_row_valid + NET /,/ ;$/s/FIXED ( [0-9]* /FIXED ( 400008 /
