# ============================================================================
# hbmc_slice.layout.macro_pins.sed
# Deliberate bad input: a write-buffer macro left unmirrored
# ============================================================================

/^    - u_wbuf\.g_lane\\\[0\\\]\.u_sram\.u_macro fakeregfile_128x64 /s/) FN ;/) N ;/
