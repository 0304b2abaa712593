#!/bin/sh
# ============================================================================
# own_xcheck.sh
# Deliberate bad input: recycle ready without reset
# ============================================================================

# Filters rtl/top/hbmc_alloc.sv. The ready flop loses its reset and can
# only fall, so it stays unknown after reset.
sed -e '/^ *rcy_ready_q <= 1.b0;$/d' \
    -e 's/rcy_ready_q <= !rcy_valid_next;/rcy_ready_q <= rcy_ready_q \&\& !rcy_valid_next;/'
