#!/bin/sh
# ============================================================================
# own_scan.sh
# Deliberate bad input: one scan flop with SE tied low
# ============================================================================

# Filters the slice netlist. The chain still traces through the flop, which
# captures its functional input during shift.
sed -e '0,/\.SE(net[0-9]*)/s//.SE(1'"'"'b0)/'
