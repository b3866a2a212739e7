#!/usr/bin/env bash
# ============================================================================
# run_all.sh : the project's test suite, as continuous integration runs it
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The layouts repeat exactly only at a fixed thread count, and the recorded
# runs were made with 8. A THREADS variable in the environment is not taken:
# one CI run built the layouts with 4 threads, and the top's final stage
# failed there. CHECK_THREADS changes the count on purpose.
THREADS="${CHECK_THREADS:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
listed=0
failures=()

# A step that fails and has a row of its own name in signoff/pending is a
# listed miss: it is still run and printed, and does not fail the suite.
is_listed() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# One step: name, then the command; its output goes to OUT/name.log
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "MISS  $name  ($((SECONDS - start)) s), listed in signoff/pending, last lines of $OUT/$name.log:"
    tail -n 15 "$OUT/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
    tail -n 15 "$OUT/$name.log" | sed 's/^/      /'
    stage_log_tail "$OUT/$name.log"
  fi
}

# Where a flow step failed in a tool run, the last lines of that run's own
# log, which the step's log only names
stage_log_tail() {
  local stage_log
  stage_log=$(grep -oE '> [^ ]+\.log' "$1" | tail -n 1 | cut -c3-)
  if [ -n "$stage_log" ] && [ -f "$stage_log" ]; then
    echo "      last lines of $stage_log:"
    tail -n 15 "$stage_log" | sed 's/^/        /'
  fi
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL
signoff_step() {
  local name="$1"
  shift
  step "$name" bash -c "signoff run $* -j $THREADS --out $OUT/$name | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'"
}

# ---------------------------------------------------------------------------
# Models and the project's own checks
# ---------------------------------------------------------------------------
step model_tests python3 -m pytest -q model/test_reference_model.py

# ---------------------------------------------------------------------------
# Function: lock, design and bench with mutants and coverage
# ---------------------------------------------------------------------------
signoff_step function_top     signoff/reorder_buffer.toml --only lock,design,bench,mutants,coverage
signoff_step function_channel signoff/stack_channel.toml --only lock,design

# ---------------------------------------------------------------------------
# Layout at full size, each level as far as its flow goes
# ---------------------------------------------------------------------------
step flow_channel make DESIGN=stack_channel THREADS="$THREADS" ci-flow
step flow_top     make DESIGN=reorder_buffer THREADS="$THREADS" ci-flow
# The SLVT and scan shift checks read both levels' netlists
step own_checks  env CHECK_BUILD="$PWD/$OUT/checks" python3 -m pytest -q tests/checks
step equivalence_channel make DESIGN=stack_channel THREADS="$THREADS" equivalence
step equivalence_top     make DESIGN=reorder_buffer THREADS="$THREADS" equivalence

# ---------------------------------------------------------------------------
# Constraints and taps before routing, and the floorplan and scan targets
# ---------------------------------------------------------------------------
signoff_step early_channel signoff/stack_channel.toml --early build/stack_channel/place/stack_channel.def
signoff_step early_top     signoff/reorder_buffer.toml --early build/reorder_buffer/place/reorder_buffer.def
step layout_check_channel make DESIGN=stack_channel THREADS="$THREADS" flow-check
step layout_check_top     make DESIGN=reorder_buffer THREADS="$THREADS" flow-check

# ---------------------------------------------------------------------------
# Routed layouts: the route gate, clocks, Gray buses and flat timing
# ---------------------------------------------------------------------------
step route_check_channel  make DESIGN=stack_channel THREADS="$THREADS" route-check
step route_check_top      make DESIGN=reorder_buffer THREADS="$THREADS" route-check
step clock_report_channel make DESIGN=stack_channel THREADS="$THREADS" clock-report
step gray_report_channel  make DESIGN=stack_channel THREADS="$THREADS" gray-report
step clock_report_top     make DESIGN=reorder_buffer THREADS="$THREADS" clock-report
step flat_timing_top      make DESIGN=reorder_buffer THREADS="$THREADS" flat-timing

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
