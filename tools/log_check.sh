#!/bin/sh
# ============================================================================
# log_check.sh
# Fails a layout stage on messages of a broken setup
# ============================================================================

log=$1

# Constraints or queries that name nothing are only warnings in the layout
# tool, and a stage that read them must not pass.
if grep -E '\[WARNING STA-[0-9]+\] .* not found' "$log"; then
  echo "$log: a constraint or query matches nothing" >&2
  exit 1
fi

# Unconnected supplies and unplaceable cells
if grep -E '\[(ERROR|CRITICAL) [A-Z]+-[0-9]+\]' "$log"; then
  echo "$log: errors in the run" >&2
  exit 1
fi
