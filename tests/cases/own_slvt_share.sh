#!/bin/sh
# ============================================================================
# own_slvt_share.sh
# Deliberate bad input: every RVT cell of the top as SLVT
# ============================================================================

# Filters the placed DEF of the top, which then holds more SLVT cells than
# the four slices hold cells.
sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /'
