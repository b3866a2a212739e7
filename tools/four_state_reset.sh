#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh : four-state reset check in Poppy
# ============================================================================
# Usage: tools/four_state_reset.sh reorder_buffer|stack_channel [RTL_DIR]
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
level="${1:-}"
rtl="${2:-$root/rtl}"

case "$level" in
  reorder_buffer) channel=0 ;;
  stack_channel)  channel=1 ;;
  *) echo "FAIL four_state_reset: level '$level' is not reorder_buffer or stack_channel"; exit 2 ;;
esac

work="${CHECK_BUILD:-$root/build/checks}/four_state_reset/$level"
mkdir -p "$work"
log="$work/sim.log"

# Sources: package first, then every RTL folder and the macro models
{
  echo "$rtl/pkg/reorder_pkg.sv"
  for folder in common macros channel regs top; do
    ls "$rtl/$folder"/*.sv 2>/dev/null
  done
  echo "$root/tests/checks/four_state_reset.sv"
} > "$work/files.f"

if ! command -v poppy > /dev/null; then
  echo "FAIL four_state_reset $level: poppy is not installed"
  exit 2
fi

# Registers start at X, which is the default of poppy sim
poppy sim -f "$work/files.f" --top four_state_reset -G CHANNEL=$channel \
  --timescale 1ps/100fs --threads 2 --build-threads 2 --cache "$work/cache" --seed 1 \
  > "$log" 2>&1
status=$?

result="$(grep '^RESULT four_state_reset' "$log" | tail -1)"
if [ -z "$result" ]; then
  echo "FAIL four_state_reset $level: no result line, simulator exit $status, see $log"
  tail -5 "$log"
  exit 2
fi

read -r _ _ _ _ unknown _ samples _ start _ end <<< "$result"
grep '^unknown ' "$log" | head -20
figure="$unknown unknown of $samples samples, $start ns to $end ns"
if [ "$unknown" = "0" ] && [ "$status" -eq 0 ]; then
  echo "PASS four_state_reset $level: $figure"
  exit 0
fi
echo "FAIL four_state_reset $level: $figure, simulator exit $status"
exit 1
