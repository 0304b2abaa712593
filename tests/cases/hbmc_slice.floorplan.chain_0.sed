# ============================================================================
# hbmc_slice.floorplan.chain_0.sed
# Deliberate bad input: floorplan layout, chains not stitched
# ============================================================================

# The floorplan layout is taken as it is. Its scan flops are in place but no
# chain runs through them yet.
