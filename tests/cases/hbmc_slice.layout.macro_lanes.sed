# ============================================================================
# hbmc_slice.layout.macro_lanes.sed
# Deliberate bad input: a reorder macro in the west half
# ============================================================================

/^    - u_reorder\.g_lane\\\[0\\\]\.u_sram\.u_macro fakeregfile_128x64 /s/( [0-9]* \([0-9]*\) )/( 30024 \1 )/
