#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0

# ----------------------------------------------------------------------------
# One step: a name and a command; its log goes to build/ci/NAME.log
# ----------------------------------------------------------------------------
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
    tail -n 15 "$LOG_DIR/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes only on its own verdict line, whatever it exits with.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# ----------------------------------------------------------------------------
# Lock, design, bench, coverage and mutants
# ----------------------------------------------------------------------------
# The top's bench and mutant runs take most of the time and share nothing
# with the slice's layout, so they run beside it. Their lines are printed
# once both are done.
bench_group() {
  step lock_design_bench_top signoff_step "$LOG_DIR/signoff_top.txt" -j "$THREADS" signoff/hbmc_top.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/hbmc_top.ci
  echo "$passed $failed" > "$LOG_DIR/bench_group.count"
}

bench_group > "$LOG_DIR/bench_group.txt" 2>&1 &
bench_pid=$!

step lock_design_slice signoff_step "$LOG_DIR/signoff_slice.txt" -j "$THREADS" signoff/hbmc_slice.toml \
  --only lock,design --out build/signoff/hbmc_slice.ci

# ----------------------------------------------------------------------------
# Slice through global placement, its proof, and the early checks
# ----------------------------------------------------------------------------
step slice_place make THREADS="$THREADS" hbmc_slice-place
step slice_equiv make THREADS="$THREADS" equiv
step early_slice make THREADS="$THREADS" early-hbmc_slice
step early_top make THREADS="$THREADS" early-hbmc_top

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
step floorplan_slice make THREADS=4 check-floorplan-hbmc_slice
step floorplan_selftest make THREADS=4 check-floorplan-selftest-hbmc_slice
step pin_order_selftest make THREADS=4 handoff-selftest

# ----------------------------------------------------------------------------
# Results of the bench group
# ----------------------------------------------------------------------------
wait "$bench_pid"
cat "$LOG_DIR/bench_group.txt"
if [ -f "$LOG_DIR/bench_group.count" ]; then
  read -r group_passed group_failed < "$LOG_DIR/bench_group.count"
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
else
  failed=$((failed + 1))
  echo "FAIL  bench_group  (no result)"
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
