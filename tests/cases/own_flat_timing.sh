#!/bin/sh
# ============================================================================
# own_flat_timing.sh
# Deliberate bad input: core clock at 500 ps
# ============================================================================

# Filters the functional SDC of the top. No layout meets this period, so
# flat setup must fail.
sed -e 's/^create_clock -name clk  -period 1176 /create_clock -name clk  -period 500 /'
