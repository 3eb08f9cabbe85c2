#!/usr/bin/env bash
# The project's test command: model, sign-off of sources and benches at
# both levels, the tile through global placement with its checks, the early
# sign-off runs and the latency measurement. Each step passes or fails on
# its own, and the closing line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# A step leaves its log and a status file; a step whose status file is
# missing at the end did not finish and fails.
step() {
  local name="$1"
  shift
  rm -f "$out/$name.status"
  if "$@" >"$out/$name.log" 2>&1; then
    echo PASS >"$out/$name.status"
  else
    echo FAIL >"$out/$name.status"
  fi
}

cases_current() {
  python3 model/npu_model.py cases && git diff --exit-code --stat -- tests/cases
}

# Three independent groups run side by side, since the mutant runs keep
# about three cores busy: the tile's sources and benches, the cluster's,
# and the flow steps with the latency measurement.
steps=(model_selftest cases_current tile_function cluster_function tile_flow tile_early
  cluster_synthesis cluster_early latency)
for name in "${steps[@]}"; do
  rm -f "$out/$name.status" "$out/$name.log"
done
(
  step model_selftest python3 model/npu_model.py selftest
  step cases_current cases_current
  step tile_function signoff run signoff/npu_tile.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/tile_function"
) &
(
  step cluster_function signoff run signoff/npu_cluster.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/cluster_function"
) &
(
  step tile_flow make ci-flow THREADS="$threads"
  step tile_early signoff run signoff/npu_tile.toml --early build/npu_tile/global.odb --out "$out/tile_early"
  step cluster_synthesis make build/npu_cluster/synth.v THREADS="$threads"
  step cluster_early signoff run signoff/npu_cluster.toml --early build/npu_cluster/synth.v --out "$out/cluster_early"
  step latency scripts/latency/run.sh
) &
wait

for name in "${steps[@]}"; do
  echo "=== $name"
  status=FAIL
  if [ -f "$out/$name.status" ]; then
    status=$(cat "$out/$name.status")
  fi
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo "$status $name"
  if [ -f "$out/$name.log" ]; then
    grep -E "^(SIGNOFF|PASS|FAIL|LATENCY|check_floorplan|ci_check) " "$out/$name.log" | tail -12
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
