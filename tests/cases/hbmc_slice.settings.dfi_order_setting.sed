# ============================================================================
# hbmc_slice.settings.dfi_order_setting.sed
# Deliberate bad input: write data ahead of its enable
# ============================================================================

s/dfi_wrdata_en dfi_wrdata$/dfi_wrdata dfi_wrdata_en/
