# ============================================================================
# hbmc_top.layout.freelist_ends.sed
# Deliberate bad input: a free-list macro mid-strip
# ============================================================================

/^    - g_list\\\[1\\\]\.u_freelist\.u_sram\.u_macro fakeregfile_128x64 /s/( [0-9]* \([0-9]*\) )/( 200016 \1 )/
