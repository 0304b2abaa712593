#!/bin/sh
# ============================================================================
# own_slice_budgets.sh
# Deliberate bad input: north budgets cut to 100 ps
# ============================================================================

# Filters the functional SDC of the slice. The top side of no xb_ input
# fits 100 ps.
sed -e 's/-max 700 \$xb_inputs/-max 100 $xb_inputs/'
