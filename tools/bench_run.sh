#!/usr/bin/env bash
# ============================================================================
# bench_run.sh : one testbench run in Poppy
# ============================================================================
# Usage: tools/bench_run.sh TEST [SEED]
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
test_name="${1:-}"
seed="${2:-1}"
if [ -z "$test_name" ]; then
  echo "FAIL bench_run: no test named"
  exit 2
fi
if ! command -v poppy > /dev/null; then
  echo "FAIL bench_run $test_name: poppy is not installed"
  exit 2
fi

work="${CHECK_BUILD:-$root/build/checks}/bench/$test_name"
mkdir -p "$work"
log="$work/seed_$seed.log"

cd "$root"
poppy sim rtl/pkg/reorder_pkg.sv rtl/common/*.sv rtl/macros/*.sv rtl/regs/*.sv rtl/channel/*.sv \
  rtl/top/*.sv tb/reorder_tb_pkg.sv tb/stack_driver.sv tb/context_scheduler.sv tb/egress_sink.sv \
  tb/ahb_master.sv tb/reorder_buffer_tb.sv --top reorder_buffer_tb --seed "$seed" \
  "+test=$test_name" "+seed=$seed" > "$log" 2>&1
status=$?
tail -n 5 "$log"

# The bench's own verdict decides; a run that ends without one fails
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
  echo "PASS bench $test_name seed $seed"
  exit 0
fi
echo "FAIL bench $test_name seed $seed (simulator exit $status), log $log"
exit 1
