# ============================================================================
# eco.tcl
# ECO stage, not yet part of the flow
# ============================================================================

# No change has been asked for as an ECO. This file takes the ECO script
# on the routed database once one is.
