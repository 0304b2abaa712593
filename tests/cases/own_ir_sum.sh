#!/bin/sh
# ============================================================================
# own_ir_sum.sh
# Deliberate bad input: drops that add up to 3.3%
# ============================================================================

# Writes sign-off reports of both levels into the folder given. Each level
# keeps its own limit on VDD, but the sum does not.
folder=$1
mkdir -p "$folder/hbmc_top" "$folder/hbmc_slice"

cat > "$folder/hbmc_top/report.json" <<'JSON'
{"name": "hbmc_top", "verdict": "PASS", "not_run": [],
 "checks": {"ir": {"status": "pass", "items": [
   {"name": "drop/VDD", "status": "pass", "text": "2.4 % (at most 2.5), 16.8 mV at u_x (10, 20)"},
   {"name": "drop/VSS", "status": "pass", "text": "1.1 % (at most 2.5), 7.7 mV at u_y (10, 20)"}]}}}
JSON

cat > "$folder/hbmc_slice/report.json" <<'JSON'
{"name": "hbmc_slice", "verdict": "PASS", "not_run": [],
 "checks": {"ir": {"status": "pass", "items": [
   {"name": "drop/VDD", "status": "pass", "text": "0.9 % (at most 0.5), 6.3 mV at u_z (5, 5)"},
   {"name": "drop/VSS", "status": "pass", "text": "0.3 % (at most 0.5), 2.1 mV at u_z (5, 5)"}]}}}
JSON
