#!/usr/bin/env bash
# make signoff: both levels built to GDS, the sign-off command on each, and
# the project's own checks of what it does not measure. Every step runs,
# and the closing line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/signoff_steps
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  grep -E "^(SIGNOFF|PASS|FAIL|LATENCY|SCAN|RESET|FLAT|BUS PLAN|IR SPLIT|check_floorplan) " "$out/$name.log" | tail -12
}

# Only SIGNOFF PASS is signed off; OPEN exits 0 but fails the step.
signed_off() {
  local verdict="$out/$(basename "$1" .toml).verdict"
  signoff run "$@" -j "$threads" --record | tee "$verdict"
  tail -1 "$verdict" | grep -q "^SIGNOFF PASS"
}

tile_netlist=build/npu_tile/final.v
cluster_netlist=build/npu_cluster/final.v

step build make all THREADS="$threads"
step tile_signoff signed_off signoff/npu_tile.toml
step cluster_signoff signed_off signoff/npu_cluster.toml
step floorplan_final make check-final THREADS="$threads"
step ir_split python3 scripts/ir_split/ir_split.py build/signoff/npu_tile/report.json build/signoff/npu_cluster/report.json
step scan_shift_tile scripts/scan_shift/run.sh "$tile_netlist"
step scan_shift_cluster scripts/scan_shift/run.sh "$cluster_netlist" "$tile_netlist"
step reset_x_rtl scripts/reset_x/run.sh --rtl
step reset_x_netlist scripts/reset_x/run.sh --netlist "$cluster_netlist" "$tile_netlist"
step flat_timing scripts/flat_timing/run.sh
step bus_plan scripts/bus_plan/run.sh
step handoff make handoff THREADS="$threads"
step latency_rtl scripts/latency/run.sh
step latency_netlist scripts/latency/run.sh --netlist "$tile_netlist" "$cluster_netlist"

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
