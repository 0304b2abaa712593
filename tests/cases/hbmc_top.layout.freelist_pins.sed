# ============================================================================
# hbmc_top.layout.freelist_pins.sed
# Deliberate bad input: a west free-list macro left unmirrored
# ============================================================================

/^    - g_list\\\[0\\\]\.u_freelist\.u_sram\.u_macro fakeregfile_128x64 /s/) FN ;/) N ;/
