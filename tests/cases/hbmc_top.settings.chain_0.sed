# ============================================================================
# hbmc_top.settings.chain_0.sed
# Deliberate bad input: chain 0 on clk in the settings
# ============================================================================

s/{aclk {scan_in\[0\]} {scan_out\[0\]}}/{clk {scan_in[0]} {scan_out[0]}}/
