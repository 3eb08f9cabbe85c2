#!/usr/bin/env bash
# Flat timing of npu_cluster with the tile netlist linked in, one OpenSTA session per mode and corner
set -uo pipefail
cd "$(dirname "$0")/../.."
script_dir=scripts/flat_timing

usage() {
  cat <<'EOF'
usage: scripts/flat_timing/run.sh [options]
  --tile-netlist FILE         default build/signoff/npu_tile/layout/final.v, else build/npu_tile/final.v
  --cluster-netlist FILE      default build/signoff/npu_cluster/layout/final.v, else build/npu_cluster/final.v
  --tile-spef-slow FILE       default build/signoff/npu_tile/parasitics/SS.spef, else build/npu_tile/final_slow.spef,
                              else build/npu_tile/final.spef
  --tile-spef-fast FILE       and likewise for the fast corner (FF.spef) and the cluster
  --cluster-spef-slow FILE
  --cluster-spef-fast FILE
  --stand-in                  placed netlists and placement-estimated SPEF from build/*/placed.odb, ideal clocks
  --no-spef                   time without parasitics
  --ideal-clocks              leave the clocks ideal
  --only SESSION              one of func_slow func_fast shift_slow shift_fast, repeatable
  --setup-uncertainty PS      replace the SDC's setup uncertainty
  --min-launch PS             replace the tile SDC's earliest input change
  --out DIR                   default build/flat_timing
  --self-test                 show that a missing SPEF, a wrong SPEF and a tight clock fail
The same inputs can be given as FLAT_TILE_NETLIST, FLAT_CLUSTER_NETLIST, FLAT_TILE_SPEF_SLOW and so on.
EOF
}

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

# first existing file of a list, else the list for the message
first_of() {
  local path
  for path in "$@"; do
    if [[ -e $path ]]; then
      echo "$path"
      return
    fi
  done
  local names="$*"
  echo "${names// / or }"
}

tile_netlist=${FLAT_TILE_NETLIST:-}
cluster_netlist=${FLAT_CLUSTER_NETLIST:-}
declare -A spef=(
  [tile_slow]=${FLAT_TILE_SPEF_SLOW:-} [tile_fast]=${FLAT_TILE_SPEF_FAST:-}
  [cluster_slow]=${FLAT_CLUSTER_SPEF_SLOW:-} [cluster_fast]=${FLAT_CLUSTER_SPEF_FAST:-}
)
out_dir=${FLAT_OUT:-build/flat_timing}
with_spef=1
clocks=propagated
stand_in=0
self_test=0
setup_uncertainty=""
min_launch=""
sessions=()

while [[ $# -gt 0 ]]; do
  option=$1
  shift
  if [[ $option =~ ^--(tile-|cluster-|only$|setup-uncertainty$|min-launch$|out$) ]]; then
    [[ $# -gt 0 ]] || fail "$option needs a value"
    value=$1
    shift
  fi
  case $option in
    --tile-netlist) tile_netlist=$value ;;
    --cluster-netlist) cluster_netlist=$value ;;
    --tile-spef-slow) spef[tile_slow]=$value ;;
    --tile-spef-fast) spef[tile_fast]=$value ;;
    --cluster-spef-slow) spef[cluster_slow]=$value ;;
    --cluster-spef-fast) spef[cluster_fast]=$value ;;
    --stand-in) stand_in=1 ;;
    --no-spef) with_spef=0 ;;
    --ideal-clocks) clocks=ideal ;;
    --only) sessions+=("$value") ;;
    --setup-uncertainty) setup_uncertainty=$value ;;
    --min-launch) min_launch=$value ;;
    --out) out_dir=$value ;;
    --self-test) self_test=1 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $option" ;;
  esac
done

# Self-test
# Each case must end in FLAT TIMING FAIL with a non-zero exit, for the reason given.
if [[ $self_test -eq 1 ]]; then
  test_dir=$out_dir/self_test
  mkdir -p "$test_dir"
  failed=0
  expect_fail() {
    local name=$1 reason=$2
    shift 2
    local started=$SECONDS
    $script_dir/run.sh --stand-in --only func_slow --out "$test_dir/$name" "$@" > "$test_dir/$name.out" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^FLAT TIMING (PASS|FAIL)' "$test_dir/$name.out" | tail -1)
    if [[ $status -ne 0 && $verdict == "FLAT TIMING FAIL"* && $verdict =~ $reason ]]; then
      echo "self-test $name: failed as expected in $((SECONDS - started)) s: $verdict"
    else
      echo "self-test $name: NOT CAUGHT (exit $status): ${verdict:-no verdict}"
      failed=1
    fi
  }
  expect_fail missing_spef "missing" --tile-spef-slow "$test_dir/no_such.spef"
  expect_fail wrong_spef "loaded nets without parasitics" --tile-spef-slow build/flat_timing/cluster_placed.spef
  expect_fail tight_clock "func slow setup" --no-spef --setup-uncertainty 600
  expect_fail late_launch "earliest input change" --no-spef --min-launch 1000
  if [[ $failed -ne 0 ]]; then
    echo "SELF TEST FAIL"
    exit 1
  fi
  echo "SELF TEST PASS"
  exit 0
fi

# Tools
for tool in sta python3; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

# Stand-ins from the placed databases
# They are rebuilt only when a placed database or the script is newer.
if [[ $stand_in -eq 1 ]]; then
  command -v openroad > /dev/null || fail "missing tool openroad"
  mkdir -p build/flat_timing
  for level in tile cluster; do
    odb=build/npu_$level/placed.odb
    netlist=build/flat_timing/${level}_placed.v
    estimate=build/flat_timing/${level}_placed.spef
    [[ -f $odb ]] || fail "missing file $odb"
    if [[ ! -f $netlist || ! -f $estimate || $odb -nt $netlist || $script_dir/stand_in.tcl -nt $netlist ]]; then
      block_lib=""
      if [[ $level == cluster ]]; then
        block_lib=build/npu_tile/npu_tile_slow.lib
        [[ -f $block_lib ]] || fail "missing file $block_lib"
      fi
      STAND_IN_ODB=$odb STAND_IN_NETLIST=$netlist STAND_IN_SPEF=$estimate STAND_IN_BLOCK_LIB=$block_lib \
        openroad -no_init -exit -threads 1 $script_dir/stand_in.tcl > build/flat_timing/stand_in_$level.log 2>&1 \
        || fail "stand-in of $level failed, see build/flat_timing/stand_in_$level.log"
    fi
    if [[ $level == tile ]]; then
      tile_netlist=${tile_netlist:-$netlist}
    else
      cluster_netlist=${cluster_netlist:-$netlist}
    fi
    for corner in slow fast; do
      spef[${level}_$corner]=${spef[${level}_$corner]:-$estimate}
    done
  done
  clocks=ideal
fi

# Inputs
tile_netlist=${tile_netlist:-$(first_of build/signoff/npu_tile/layout/final.v build/npu_tile/final.v)}
cluster_netlist=${cluster_netlist:-$(first_of build/signoff/npu_cluster/layout/final.v build/npu_cluster/final.v)}
for level in tile cluster; do
  for corner in slow fast; do
    tag=$([[ $corner == slow ]] && echo SS || echo FF)
    spef[${level}_$corner]=${spef[${level}_$corner]:-$(first_of build/signoff/npu_$level/parasitics/$tag.spef \
      build/npu_$level/final_$corner.spef build/npu_$level/final.spef)}
  done
done

if [[ ${#sessions[@]} -eq 0 ]]; then
  sessions=(func_slow func_fast shift_slow shift_fast)
fi
missing=()
for session in "${sessions[@]}"; do
  [[ $session =~ ^(func|shift)_(slow|fast)$ ]] || fail "unknown session $session"
  corner=${session#*_}
  needed=("$tile_netlist" "$cluster_netlist")
  if [[ $with_spef -eq 1 ]]; then
    needed+=("${spef[tile_$corner]}" "${spef[cluster_$corner]}")
  fi
  for path in "${needed[@]}"; do
    if [[ ! -f $path && ! " ${missing[*]} " =~ " $path " ]]; then
      missing+=("$path")
    fi
  done
done
if [[ ${#missing[@]} -gt 0 ]]; then
  fail "missing file $(printf '%s, ' "${missing[@]}" | sed 's/, $//')"
fi

if [[ $with_spef -eq 0 ]]; then
  echo "NO PARASITICS: timing without SPEF, for development only"
fi
if [[ $clocks == ideal ]]; then
  echo "IDEAL CLOCKS: no clock tree is timed"
fi

# Sessions, two at a time with one thread each
mkdir -p "$out_dir"
for session in "${sessions[@]}"; do
  rm -f "$out_dir/$session".{log,csv,rpt,rc}
done

run_session() {
  local session=$1 started=$SECONDS
  local mode=${session%_*} corner=${session#*_}
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out_dir FLAT_SPEF=$with_spef FLAT_CLOCKS=$clocks \
    FLAT_TILE_NETLIST=$tile_netlist FLAT_CLUSTER_NETLIST=$cluster_netlist \
    FLAT_TILE_SPEF=${spef[tile_$corner]} FLAT_CLUSTER_SPEF=${spef[cluster_$corner]} \
    FLAT_SETUP_UNCERTAINTY=$setup_uncertainty FLAT_MIN_LAUNCH=$min_launch \
    sta -no_init -no_splash -threads 1 -exit $script_dir/flat_timing.tcl > "$out_dir/$session.log" 2>&1
  echo "$? $((SECONDS - started))" > "$out_dir/$session.rc"
}

for session in "${sessions[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge 2 ]]; do
    wait -n
  done
  echo "session $session"
  run_session "$session" &
done
wait

python3 $script_dir/summary.py "$out_dir" "${sessions[@]}"
