# ============================================================================
# hbmc_slice.layout.dfi_bump_order.sed
# Deliberate bad input: dfi_row_cmd[0] at the east end
# ============================================================================

/^    - dfi_row_cmd\[0\] + NET /,/ ;$/s/FIXED ( [0-9]* /FIXED ( 100044 /
