# ============================================================================
# hbmc_slice.layout.halo_rows.sed
# Deliberate bad input: a full-width row across both lanes
# ============================================================================

/^DIEAREA /a\
ROW ROW_ACROSS asap7sc7p5t 540 20250 N DO 1864 BY 1 STEP 54 0 ;
