# ============================================================================
# hbmc_slice.layout.macro_halo.sed
# Deliberate bad input: a cell inside a write-buffer halo
# ============================================================================

# The first placed cell lands in the gap between the two write-buffer
# columns, beside the lower outer macro.
0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 9504 20250 )/
