#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist through every chain.
#
#   scripts/scan_shift/run.sh [--work DIR] NETLIST [BLOCK_NETLIST...]
#   scripts/scan_shift/run.sh --self-test [--work DIR] NETLIST [BLOCK_NETLIST...]
#
# NETLIST holds the level's top module; the block netlists define the
# modules it instantiates (for the cluster, the tile's netlist as npu_tile).
# Cell models are generated from the kit's SS Liberty files with Yosys; the
# macros and the clock gate come from macros/. The level is shifted in
# Verilator with scan_en and test_mode high, twice from different random
# initial states, and each chain's length and inversion are measured from
# the response and compared with a trace of the netlist.
#
# --self-test disconnects the scan input of one flop of chain 1 in a copy of
# NETLIST and passes only if the check then fails on that chain.
#
# The last line is "SCAN SHIFT PASS" or "SCAN SHIFT FAIL: reason".
set -uo pipefail
root=$(realpath "$(dirname "$0")/../..")

here=scripts/scan_shift
build_timeout=${SCAN_SHIFT_BUILD_TIMEOUT:-1800}
run_timeout=${SCAN_SHIFT_RUN_TIMEOUT:-900}
self_test=0
work=""

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# The reason on the last line of a step's log
reason() {
  tail -1 "$1" | sed 's/^SCAN SHIFT FAIL: //'
}

while [ $# -gt 0 ]; do
  case "$1" in
    --self-test) self_test=1; shift ;;
    --work) [ $# -ge 2 ] || fail "--work needs a folder"; work="$2"; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || fail "no netlist given (usage: $0 [--self-test] [--work DIR] NETLIST [BLOCK_NETLIST...])"

# Paths as given, from the repository root on
netlists=()
for netlist in "$@"; do
  netlists+=("$(realpath -ms --relative-to="$root" "$netlist")")
done
set -- "${netlists[@]}"
[ -n "$work" ] && work=$(realpath -ms --relative-to="$root" "$work")
self="$root/scripts/scan_shift/run.sh"
cd "$root"

for tool in python3 yosys verilator timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
done
for netlist in "$@"; do
  [ -s "$netlist" ] || fail "netlist $netlist missing or empty"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    found=$(ls "$lib_dir"/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$found" ] || fail "no SS Liberty file for $family $flavour in $lib_dir"
    libs+=("$found")
  done
done

top=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$1")
[ -n "$top" ] || fail "no module in $1"
if [ -z "$work" ]; then
  work="build/scan_shift/$top"
  [ "$self_test" -eq 1 ] && work="build/scan_shift/${top}_cut"
fi
case "$(realpath -m "$work")/" in
  "$(realpath -m build/scan_shift)"/?*) ;;
  *) fail "work folder $work is not under build/scan_shift/" ;;
esac
mkdir -p "$work"
start=$SECONDS

if [ "$self_test" -eq 1 ]; then
  # Cell models first, to trace the chain that is cut.
  yosys -q -l "$work/yosys.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $work/cells.v" \
    >/dev/null 2>&1 || fail "Yosys could not read the Liberty files (see $work/yosys.log)"
  cut_line=$(python3 "$here/scan_shift.py" cut "$work" "$work/cells.v" "$1" 1 "${@:2}" | tail -1)
  read -r tag chain victim cut_netlist <<<"$cut_line"
  [ "$tag" = "CUT" ] || fail "self-test: the netlist could not be cut: $cut_line"
  echo "Self-test: scan input of $victim (chain $chain) disconnected in $cut_netlist"
  shift
  "$self" --work "$work/run" "$cut_netlist" "$@" | tee "$work/self_test.log"
  status=${PIPESTATUS[0]}
  last=$(tail -1 "$work/self_test.log")
  chain_line=$(awk -v c="$chain" '$1 == c && NF > 5' "$work/self_test.log" | head -1)
  others=$(awk -v c="$chain" '$1 ~ /^[0-9]+$/ && $1 != c && NF > 5 && !/ PASS$/' "$work/self_test.log" | wc -l)
  if [ "$status" -ne 0 ] && [[ "$last" == "SCAN SHIFT FAIL"* ]] && [[ "$chain_line" == *"run 1: length unknown"* ]] \
     && [ "$others" -eq 0 ]; then
    echo "SCAN SHIFT SELF-TEST PASS: the cut chain $chain failed in simulation, the other chains passed ($((SECONDS - start)) s)"
    exit 0
  fi
  echo "SCAN SHIFT SELF-TEST FAIL: exit $status, chain $chain: ${chain_line:-no line}, $others other chains failed"
  exit 1
fi

echo "Netlists: $*"
echo "Work folder: $work"

# Cell models from the kit's Liberty, at run time
yosys -q -l "$work/yosys.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $work/cells.v" \
  >/dev/null 2>&1 || fail "Yosys could not read the Liberty files (see $work/yosys.log)"

# Chain trace and bench include
python3 "$here/scan_shift.py" prepare "$work" "$work/cells.v" "$@" 2>&1 | tee "$work/prepare.log"
# on failure its last line, already shown, is the verdict
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  [[ "$(tail -1 "$work/prepare.log")" == "SCAN SHIFT FAIL"* ]] && exit 1
  fail "the chain trace crashed (see $work/prepare.log)"
fi
echo "Prepared in $((SECONDS - start)) s"

# Verilator build, two threads at most. The C++ is compiled without
# optimization: that builds several times faster, and the run stays short.
rm -rf "$work/obj"
timeout "$build_timeout" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module scan_shift_tb --Mdir "$work/obj" -I"$work" \
  "$work/cells.v" "$work/stubs.v" macros/*.v "$@" "$here/scan_shift_tb.sv" \
  >"$work/build.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "Verilator build timed out after $build_timeout s"
[ "$status" -eq 0 ] || { tail -20 "$work/build.log"; fail "Verilator build failed (see $work/build.log)"; }
echo "Built in $((SECONDS - start)) s"

# Two runs side by side, same pattern, different random initial states
logs=()
pids=()
for seed in 1 2; do
  log="$work/shift_$seed.log"
  timeout "$run_timeout" "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    +pattern_seed=7 +shift_mode=1 >"$log" 2>&1 &
  pids+=($!)
  logs+=("$log")
done
statuses=()
for index in 0 1; do
  wait "${pids[$index]}"
  statuses+=($?)
done
for index in 0 1; do
  status=${statuses[$index]}
  [ "$status" -eq 124 ] && fail "simulation run $((index + 1)) timed out after $run_timeout s"
  [ "$status" -eq 0 ] || { tail -5 "${logs[$index]}"; fail "simulation run $((index + 1)) exited with $status (see ${logs[$index]})"; }
done
echo "Simulated in $((SECONDS - start)) s"

python3 "$here/scan_shift.py" check "$work" "${logs[@]}" >"$work/check.log" 2>&1
status=$?
head -n -1 "$work/check.log"
echo "Time: $((SECONDS - start)) s"
if [ "$status" -eq 0 ] && [ "$(tail -1 "$work/check.log")" = "SCAN SHIFT PASS" ]; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
fail "$(reason "$work/check.log")"
