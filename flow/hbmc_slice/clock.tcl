# ============================================================================
# clock.tcl
# Clock tree stage, not yet part of the flow
# ============================================================================

# The Makefile stops at placement. This stage will build the tree from
# 4_place, re-read the SDC with clock_tree_built set, repair and save 5_cts.
