#!/usr/bin/env bash
# ============================================================================
# bench_run.sh : one testbench run in Poppy
# ============================================================================
# Usage: [BENCH_BANKS=4|8] [BENCH_PROBE=write_latency] tools/bench_run.sh TEST [SEED]
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
test_name="${1:-}"
seed="${2:-1}"
banks="${BENCH_BANKS:-8}"
probe="${BENCH_PROBE:-}"
if [ -z "$test_name" ]; then
  echo "FAIL bench_run: no test named"
  exit 2
fi
if [ "$banks" != 8 ] && [ "$banks" != 4 ]; then
  echo "FAIL bench_run $test_name: BENCH_BANKS must be 4 or 8, not $banks"
  exit 2
fi

# A probe reads inside the design, so sign-off never compiles it
probe_files=()
case "$probe" in
  "") ;;
  write_latency) probe_files=(tb/probes/write_latency_probe.sv) ;;
  *)
    echo "FAIL bench_run $test_name: BENCH_PROBE must be write_latency or unset, not $probe"
    exit 2
    ;;
esac

if ! command -v poppy > /dev/null; then
  echo "FAIL bench_run $test_name: poppy is not installed"
  exit 2
fi

checks="${CHECK_BUILD:-$root/build/checks}"
package="rtl/pkg/reorder_pkg.sv"
if [ "$banks" = 8 ]; then
  work="$checks/bench/$test_name"
else
  work="$checks/bench_banks$banks/$test_name"
fi
mkdir -p "$work"
log="$work/seed_$seed.log"

# The 4-bank build compiles a copy of the package in place of the original
if [ "$banks" != 8 ]; then
  sed -E "s/(localparam int WINDOW_BANKS *= *)8;/\1$banks;/" "$root/$package" > "$work/reorder_pkg.sv"
  if ! grep -Eq "localparam int WINDOW_BANKS *= *$banks;" "$work/reorder_pkg.sv"; then
    echo "FAIL bench_run $test_name: no WINDOW_BANKS = 8 in $package to change"
    exit 2
  fi
  package="$work/reorder_pkg.sv"
fi

cd "$root"
poppy sim "$package" rtl/common/*.sv rtl/macros/*.sv rtl/regs/*.sv rtl/channel/*.sv \
  rtl/top/*.sv tb/reorder_tb_pkg.sv tb/stack_driver.sv tb/context_scheduler.sv tb/egress_sink.sv \
  tb/ahb_master.sv tb/reorder_buffer_tb.sv "${probe_files[@]}" --top reorder_buffer_tb --seed "$seed" \
  "+test=$test_name" "+seed=$seed" > "$log" 2>&1
status=$?
tail -n 5 "$log"

# The bench's own verdict decides; a run that ends without one fails
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
  echo "PASS bench $test_name seed $seed, $banks banks${probe:+, probe $probe}"
  exit 0
fi
echo "FAIL bench $test_name seed $seed, $banks banks${probe:+, probe $probe} (simulator exit $status), log $log"
exit 1
