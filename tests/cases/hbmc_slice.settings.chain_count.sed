# ============================================================================
# hbmc_slice.settings.chain_count.sed
# Deliberate bad input: one scan chain in the settings
# ============================================================================

s/{scan_in\[0\] scan_in\[1\]} {scan_out\[0\] scan_out\[1\]}/{scan_in[0]} {scan_out[0]}/
