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

# Threads of the steps beside the flows
# A flow of 8 threads and the steps beside it share 15 cores, and the lanes
# below keep 6 to 8 threads beside the flow. None of these steps writes a
# layout, so their thread count changes no result.
BENCH_THREADS=4
EQUIVALENCE_THREADS=4
SIDE_THREADS=2

# A route check session spends most of its time in Tcl and in reading the
# layout and parasitics. A session of the top at 2 threads used 1.3 cores
# on average, and 8 threads took 6% off its time.
ROUTE_CHECK_THREADS=2

# Bench runs at four window banks, each at seed 1
BANKS4_TESTS="bank_burst stop_go random_banks open_errors drain_race refill stack_runs uneven split skew_refill"

# Steps on the longest path run at normal priority, the others lower
SIDE_PRIORITY=10
PATH_STEPS=(flow_channel place_top flow_top)

STEP_LIMIT=5400
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.result "$OUT"/*.report
export OUT SIDE_THREADS BANKS4_TESTS

CHANNEL_CHECKS=(early_channel layout_check_channel equivalence_channel route_check_channel
                clock_report_channel gray_report_channel own_checks_channel)
TOP_PLACED_CHECKS=(early_top layout_check_top)
TOP_ROUTED_CHECKS=(equivalence_top route_check_top clock_report_top flat_timing_top own_checks)
ALL_STEPS=(model_tests bench_banks4 function_top function_channel flow_channel "${CHANNEL_CHECKS[@]}"
           place_top flow_top "${TOP_PLACED_CHECKS[@]}" "${TOP_ROUTED_CHECKS[@]}")

# A step that fails and has a row of its own name in signoff/pending is a
# listed miss: it is still run and printed, and does not fail the suite.
is_listed() {
  grep -Eq "^$1[[:space:]]" signoff/pending 2>/dev/null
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

# Verdict of a step: name, exit status, start. The verdict goes to
# OUT/name.result, and the report is printed whole, since steps end side
# by side.
finish() {
  local name="$1" status="$2" start="$3"
  local wall=$((SECONDS - start))
  local log="$OUT/$name.log"
  local verdict
  if [ "$status" -eq 0 ]; then
    verdict=PASS
    echo "PASS  $name  ($wall s)" > "$OUT/$name.report"
  else
    if is_listed "$name"; then
      verdict=MISS
      echo "MISS  $name  ($wall s), listed in signoff/pending, last lines of $log:"
    else
      verdict=FAIL
      echo "FAIL  $name  ($wall s), last lines of $log:"
    fi > "$OUT/$name.report"
    {
      if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        echo "      timed out after $STEP_LIMIT s"
      fi
      tail -n 15 "$log" | sed 's/^/      /'
      [ "$verdict" = MISS ] || stage_log_tail "$log"
    } >> "$OUT/$name.report"
  fi
  echo "$verdict $name $start $wall" > "$OUT/$name.result"
  flock "$OUT/.print" cat "$OUT/$name.report"
  return "$status"
}

# One step: name, then the command, which may be a function of this file.
# Its output goes to OUT/name.log.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  local priority=$SIDE_PRIORITY
  [[ " ${PATH_STEPS[*]} " == *" $name "* ]] && priority=0
  timeout --kill-after=60 "$STEP_LIMIT" nice -n "$priority" bash -c '"$@"' "$name" "$@" \
    > "$OUT/$name.log" 2>&1
  finish "$name" "$?" "$start"
}

# Steps whose input step failed are not run, and fail unless listed
not_run() {
  local cause="$1" name
  shift
  for name in "$@"; do
    echo "not run: $cause" > "$OUT/$name.log"
    finish "$name" 1 "$SECONDS"
  done
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL
signoff_run() {
  local name="$1" threads="$2"
  shift 2
  signoff run "$@" -j "$threads" --out "$OUT/$name" | tee "$OUT/$name.verdict"
  tail -n 1 "$OUT/$name.verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The four-bank runs, at most the given number at once. Each run builds in
# a folder of its own, so that runs side by side never share a compiled
# copy of the package.
bench_banks4() {
  local limit="$1" folder="$PWD/$OUT/bench_banks4" name status=0
  local -A pids
  mkdir -p "$folder"
  for name in $BANKS4_TESTS; do
    while [ "$(jobs -pr | wc -l)" -ge "$limit" ]; do
      wait -n
    done
    CHECK_BUILD="$folder/$name" make --no-print-directory bench-run BENCH_BANKS=4 BENCH_TEST="$name" \
      BENCH_SEED=1 > "$folder/$name.log" 2>&1 &
    pids[$name]=$!
  done

  for name in $BANKS4_TESTS; do
    if wait "${pids[$name]}"; then
      echo "PASS $name at 4 banks, seed 1"
    else
      echo "FAIL $name at 4 banks, seed 1, last lines of $folder/$name.log:"
      tail -n 5 "$folder/$name.log" | sed 's/^/  /'
      status=1
    fi
  done
  return "$status"
}

# The project's own checks: those of the partition alone, then the rest
PARTITION_TESTS=(tests/checks/test_check_route.py tests/checks/test_clock_report.py
                 tests/checks/test_gray_report.py tests/checks/test_four_state_reset.py)

own_checks() {
  env THREADS="$SIDE_THREADS" CHECK_BUILD="$PWD/$OUT/checks" \
    python3 -m pytest -q -p no:cacheprovider --durations=10 "$@"
}

# The partition's step runs beside the top's flow, so a test in those
# files that reads the routed top runs in the top's step. One CI run read
# the top's Gray buses before the top was routed, and failed. The steps
# run in a new shell, so the test's name is passed as an argument.
TOP_TEST_OF_PARTITION_FILES=tests/checks/test_gray_report.py::test_top_buses

# Arguments: the routed top's test, then the files to leave out
own_checks_top() {
  local top_test="$1"
  shift
  own_checks tests/checks "$@" && own_checks "$top_test"
}

export -f signoff_run bench_banks4 own_checks own_checks_top

# ---------------------------------------------------------------------------
# Function: models, lock, design and bench with mutants and coverage
# ---------------------------------------------------------------------------
function_lane() {
  step function_top      signoff_run function_top "$BENCH_THREADS" signoff/reorder_buffer.toml \
                           --only lock,design,bench,mutants,coverage
  step function_channel  signoff_run function_channel "$SIDE_THREADS" signoff/stack_channel.toml \
                           --only lock,design
  step model_tests       python3 -m pytest -q -p no:cacheprovider model/test_reference_model.py
  step bench_banks4      bench_banks4 "$BENCH_THREADS"
}

# ---------------------------------------------------------------------------
# Partition: constraints and taps before routing, floorplan and scan
# targets, equivalence, the route gate, clocks and Gray buses, then its own
# checks, one step at a time beside the top's flow
# ---------------------------------------------------------------------------
partition_lane() {
  step early_channel         signoff_run early_channel "$SIDE_THREADS" signoff/stack_channel.toml \
                               --early build/stack_channel/place/stack_channel.def
  step layout_check_channel  make DESIGN=stack_channel THREADS="$SIDE_THREADS" flow-check
  step equivalence_channel   make DESIGN=stack_channel THREADS="$EQUIVALENCE_THREADS" equivalence
  step route_check_channel   make DESIGN=stack_channel THREADS="$ROUTE_CHECK_THREADS" route-check
  step clock_report_channel  make DESIGN=stack_channel THREADS="$SIDE_THREADS" clock-report
  step gray_report_channel   make DESIGN=stack_channel THREADS="$SIDE_THREADS" gray-report
  step own_checks_channel    own_checks "${PARTITION_TESTS[@]}" --deselect "$TOP_TEST_OF_PARTITION_FILES"
}

# ---------------------------------------------------------------------------
# Top: placed checks beside its routing, then the routed checks
# ---------------------------------------------------------------------------
top_placed_checks() {
  step layout_check_top  make DESIGN=reorder_buffer THREADS="$SIDE_THREADS" flow-check
  step early_top         signoff_run early_top "$SIDE_THREADS" signoff/reorder_buffer.toml \
                           --early build/reorder_buffer/place/reorder_buffer.def
}

# Two lanes of 5 and 2 threads
top_routed_checks() {
  {
    step route_check_top   make DESIGN=reorder_buffer THREADS="$ROUTE_CHECK_THREADS" route-check
    step equivalence_top   make DESIGN=reorder_buffer THREADS="$EQUIVALENCE_THREADS" equivalence
  } &
  step clock_report_top  make DESIGN=reorder_buffer THREADS="$SIDE_THREADS" clock-report
  step flat_timing_top   make DESIGN=reorder_buffer THREADS="$SIDE_THREADS" flat-timing
  # The SLVT and scan shift checks read both levels' netlists
  step own_checks        own_checks_top "$TOP_TEST_OF_PARTITION_FILES" "${PARTITION_TESTS[@]/#/--ignore=}"
  wait
}

top_lane() {
  if ! step place_top make DESIGN=reorder_buffer THREADS="$THREADS" place; then
    not_run "place_top failed" flow_top "${TOP_PLACED_CHECKS[@]}" "${TOP_ROUTED_CHECKS[@]}"
    return
  fi
  top_placed_checks &

  if step flow_top make DESIGN=reorder_buffer THREADS="$THREADS" ci-flow; then
    top_routed_checks
  else
    not_run "flow_top failed" "${TOP_ROUTED_CHECKS[@]}"
  fi
  wait
}

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# The top's synthesis reads the partition's views, so the top starts once
# the partition's flow has passed.
function_lane &

if step flow_channel make DESIGN=stack_channel THREADS="$THREADS" ci-flow; then
  top_lane &
  partition_lane
else
  not_run "flow_channel failed" "${CHANNEL_CHECKS[@]}" place_top flow_top "${TOP_PLACED_CHECKS[@]}" \
    "${TOP_ROUTED_CHECKS[@]}"
fi
wait

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
passed=0
failed=0
listed=0
failures=()
for name in "${ALL_STEPS[@]}"; do
  verdict=FAIL
  [ -f "$OUT/$name.result" ] && read -r verdict _ < "$OUT/$name.result"
  case "$verdict" in
    PASS) passed=$((passed + 1)) ;;
    MISS) listed=$((listed + 1)) ;;
    *)    failed=$((failed + 1)); failures+=("$name") ;;
  esac
done

echo "step times in seconds, start and wall:"
sort -n -k3 "$OUT"/*.result | while read -r verdict name start wall; do
  printf '  %-22s %-5s %6d %6d\n' "$name" "$verdict" "$start" "$wall"
done
echo "suite: $SECONDS s wall"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
