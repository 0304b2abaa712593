#!/bin/sh
# ============================================================================
# own_flat_clock.sh
# Deliberate bad input: 700 ps of extra clock latency
# ============================================================================

# Filters the functional SDC of the top. The latency reaches every register
# of both clocks, so insertion exceeds its limit.
sed -e '$a set_clock_latency -source 700 [get_clocks {clk aclk}]'
