#!/usr/bin/env bash
# Bus plan table of npu_cluster from a routed database and the flat timing run
set -uo pipefail
cd "$(dirname "$0")/../.."
script_dir=scripts/bus_plan

usage() {
  cat <<'EOF'
usage: scripts/bus_plan/run.sh [options] [DATABASE]
  DATABASE          default build/npu_cluster/final.odb
  --no-wires        the database has no routing yet (placed), so layer columns are not measured
  --no-slack        mark the slack as missing instead of failing when the flat run is absent
  --flat DIR        flat timing results, default build/flat_timing
  --stages FILE     stage definitions, default scripts/bus_plan/stages.tcl
  --out DIR         default build/bus_plan
  --self-test       show that bad inputs fail: a stage naming a missing instance, a placed database read
                    as routed, planted wires over the tiles and a missing flat run
EOF
}

fail() {
  echo "BUS PLAN FAIL: $*"
  exit 1
}

odb=build/npu_cluster/final.odb
wires=1
slack=1
flat_dir=build/flat_timing
stages=$script_dir/stages.tcl
out_dir=build/bus_plan
self_test=0

while [[ $# -gt 0 ]]; do
  case $1 in
    --no-wires) wires=0 ;;
    --no-slack) slack=0 ;;
    --flat|--stages|--out)
      [[ $# -gt 1 ]] || fail "$1 needs a value"
      case $1 in
        --flat) flat_dir=$2 ;;
        --stages) stages=$2 ;;
        --out) out_dir=$2 ;;
      esac
      shift
      ;;
    --self-test) self_test=1 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; fail "unknown option $1" ;;
    *) odb=$1 ;;
  esac
  shift
done

# Self-test
# Each case must end in BUS PLAN FAIL with a non-zero exit, for the reason given. The cases start from a
# placed database, by default build/npu_cluster/placed.odb.
if [[ $self_test -eq 1 ]]; then
  [[ $odb == build/npu_cluster/final.odb ]] && odb=build/npu_cluster/placed.odb
  [[ -f $odb ]] || fail "missing database $odb"
  test_dir=$out_dir/self_test
  mkdir -p "$test_dir"
  sed 's/set mouth u_mouth\$index/set mouth u_mouth[string map {3 4} $index]/' $script_dir/stages.tcl \
    > "$test_dir/missing_mouth.tcl"
  grep -q 'u_mouth\[string map' "$test_dir/missing_mouth.tcl" || fail "could not write the bad stage file"
  FAKE_IN=$odb FAKE_OUT=$test_dir/planted.odb openroad -no_init -exit -threads 2 $script_dir/fake_wires.tcl \
    > "$test_dir/planted.log" 2>&1 || fail "could not write $test_dir/planted.odb, see $test_dir/planted.log"
  failed=0
  expect_fail() {
    local name=$1 reason=$2
    shift 2
    local started=$SECONDS
    $script_dir/run.sh --out "$test_dir/$name" "$@" > "$test_dir/$name.out" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^BUS PLAN (PASS|FAIL)' "$test_dir/$name.out" | tail -1)
    if [[ $status -ne 0 && $verdict == "BUS PLAN FAIL"* && $verdict =~ $reason ]]; then
      echo "self-test $name: failed as expected in $((SECONDS - started)) s: $verdict"
    else
      echo "self-test $name: NOT CAUGHT (exit $status): ${verdict:-no verdict}"
      failed=1
    fi
  }
  expect_fail missing_mouth "match u_mouth4" --no-wires --stages "$test_dir/missing_mouth.tcl" "$odb"
  expect_fail no_wires "nets without wires" "$odb"
  expect_fail planted "wires below M7 over a tile" "$test_dir/planted.odb"
  expect_fail missing_flat "flat timing results missing" --no-wires --flat "$test_dir/no_such_dir" "$odb"
  if [[ $failed -ne 0 ]]; then
    echo "SELF TEST FAIL"
    exit 1
  fi
  echo "SELF TEST PASS"
  exit 0
fi

# Tools and inputs
for tool in openroad python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[[ -f $odb ]] || fail "missing database $odb"
[[ -f $stages ]] || fail "missing stage file $stages"

# Measurement
# The layout runs share the machine, so OpenROAD gets two threads.
mkdir -p "$out_dir"
rm -f "$out_dir"/{measured.csv,bits.csv,bus_plan.csv,bus_plan.rst,measure.log}
started=$SECONDS
BUS_PLAN_ODB=$odb BUS_PLAN_OUT=$out_dir BUS_PLAN_WIRES=$wires BUS_PLAN_STAGES=$stages \
  openroad -no_init -exit -threads 2 $script_dir/bus_plan.tcl > "$out_dir/measure.log" 2>&1
status=$?
echo "measured $odb ($(date -u -r "$odb" '+%Y-%m-%d %H:%M') UTC) in $((SECONDS - started)) s, exit $status"
grep '^PROBLEM: ' "$out_dir/measure.log"

arguments=("$out_dir" "$odb" "$status" --flat "$flat_dir")
[[ $wires -eq 1 ]] || arguments+=(--no-wires)
[[ $slack -eq 1 ]] || arguments+=(--no-slack)
python3 $script_dir/table.py "${arguments[@]}"
