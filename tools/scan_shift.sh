#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation in Poppy
# ============================================================================
# Usage: tools/scan_shift.sh stack_channel [NETLIST]
#        tools/scan_shift.sh reorder_buffer [NETLIST [PARTITION_NETLIST]]
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
level="${1:-}"
partition_netlist="$root/build/stack_channel/final/stack_channel.v"

case "$level" in
  stack_channel)
    netlist="${2:-$partition_netlist}"
    partition=()
    ;;
  reorder_buffer)
    netlist="${2:-$root/build/reorder_buffer/final/reorder_buffer.v}"
    partition=(--partition "${3:-$partition_netlist}")
    ;;
  *) echo "FAIL scan_shift: level '$level' is not reorder_buffer or stack_channel"; exit 2 ;;
esac

work="${CHECK_BUILD:-$root/build/checks}/scan_shift/$level"
rm -rf "$work/sources.f" "$work/chains.json" "$work/sim.log"
mkdir -p "$work"
log="$work/sim.log"

if ! command -v poppy > /dev/null; then
  echo "FAIL scan_shift $level: poppy is not installed"
  exit 2
fi

# Chains, bench header and sources from the netlist
python3 "$root/tests/checks/scan_shift.py" prepare "$level" "$netlist" "${partition[@]}" --work "$work" \
  || exit 2

# Four states from X, with the cell models' timing off. A race in the
# zero-delay clock tree would show as lost bits, never as a pass.
start=$SECONDS
timeout 1200 poppy sim -f "$work/sources.f" +incdir+"$work" --top scan_shift \
  --timescale 1ns/10ps -nospecify --threads 3 --build-threads 3 --cache "$work/cache" --seed 1 \
  > "$log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s, exit $status, see $log"
grep -E '^mismatch|rror' "$log" | head -20

python3 "$root/tests/checks/scan_shift.py" judge "$level" --work "$work" --log "$log" --status "$status"
