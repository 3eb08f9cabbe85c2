#!/usr/bin/env bash
# Four-state reset simulation of npu_cluster in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: run.sh [--rtl | --netlist CLUSTER.v TILE.v | --placed | --self-test]"
out=build/reset_x
time_limit="${RESET_X_TIME_LIMIT:-600}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
bench=scripts/reset_x/reset_x_tb.sv
macro_models="macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeregfile_64x64.v macros/icg_model.v"

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

need_tools() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
  done
}

need_files() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing file $file"
  done
}

# Icarus 12 was seen to hang on the RTL, so older versions are refused.
need_icarus() {
  need_tools iverilog vvp python3 timeout
  local major
  major=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
  [ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found: $(iverilog -V 2>&1 | head -1)"
}

rtl_files() {
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'
}

# simulate NAME FILES...
# Returns 0 on PASS, 1 when the bench fails and 2 when the run itself broke.
simulate() {
  local name="$1"
  shift
  local dir="$out/$name"
  local start=$SECONDS
  local status
  mkdir -p "$dir"
  rm -f "$dir/sim.vvp" "$dir/sim.log"

  timeout "$time_limit" iverilog -g2012 -o "$dir/sim.vvp" -s reset_x_tb "$bench" "$@" >"$dir/compile.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "RESET X FAIL: compile time-out after $time_limit s"
    return 2
  fi
  if [ $status -ne 0 ] || [ ! -s "$dir/sim.vvp" ]; then
    grep -v -e "sorry: constant selects" -e "cannot be synthesized" "$dir/compile.log" | tail -15
    echo "RESET X FAIL: compile error, see $dir/compile.log"
    return 2
  fi
  local compiled=$SECONDS

  timeout "$time_limit" vvp -n "$dir/sim.vvp" ${RESET_X_PLUSARGS:-} >"$dir/sim.log" 2>&1
  status=$?
  rm -f "$dir/sim.vvp"
  if [ $status -eq 124 ]; then
    echo "RESET X FAIL: simulation time-out after $time_limit s"
    return 2
  fi
  if [ $status -ne 0 ]; then
    tail -15 "$dir/sim.log"
    echo "RESET X FAIL: simulator exit status $status"
    return 2
  fi
  echo "compile $((compiled - start)) s, simulation $((SECONDS - compiled)) s${RESET_X_PLUSARGS:+, plusargs $RESET_X_PLUSARGS}"

  grep "^RESETX" "$dir/sim.log" | sed 's/^RESETX //'

  local checked
  checked=$(grep -c "^RESETX CHECK " "$dir/sim.log")
  if [ "$checked" -eq 0 ]; then
    echo "RESET X FAIL: no outputs found to check"
    return 2
  fi

  # The RTL's own assertions fire on X state until the tile reset arrives.
  # Those count only from the first checked edge on.
  local check_from late_errors early_errors
  check_from=$(sed -n 's/^RESETX checking from \([0-9]*\) fs$/\1/p' "$dir/sim.log")
  [ -n "$check_from" ] || { echo "RESET X FAIL: no check start in $dir/sim.log"; return 2; }
  read -r early_errors late_errors < <(awk -v from="$check_from" '
    /^ERROR:/ { error = 1; next }
    error && /Time:/ { if ($2 + 0 < from) early++; else late++; error = 0 }
    END { print early + 0, late + 0 }' "$dir/sim.log")
  if [ "$early_errors" -gt 0 ]; then
    echo "$early_errors RTL assertion messages before the first checked edge (not counted)"
  fi

  local verdict
  verdict=$(grep "^RESET X " "$dir/sim.log" | tail -1)
  if [ -z "$verdict" ]; then
    echo "RESET X FAIL: the bench gave no result, see $dir/sim.log"
    return 2
  fi
  if [ "$late_errors" -gt 0 ]; then
    grep -m 5 "^ERROR:" "$dir/sim.log"
    echo "RESET X FAIL: $late_errors RTL assertion messages after the reset took effect"
    return 1
  fi
  echo "$verdict"
  [ "$verdict" = "RESET X PASS" ] && return 0
  case "$verdict" in
    "RESET X FAIL: bench time-out") return 2 ;;
    *) return 1 ;;
  esac
}

# Cell models from the kit's SS Liberty. read_liberty skips the clock gate,
# whose model comes with the macro models (macros/icg_model.v).
build_cells() {
  local lib_dir="$flow_home/platforms/asap7/lib/NLDM"
  local libs=()
  local script=""
  for vt in LVT SLVT RVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      local matches=("$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
      [ -s "${matches[0]}" ] || fail "missing Liberty for $group $vt SS in $lib_dir"
      libs+=("${matches[0]}")
    done
  done
  for lib in "${libs[@]}"; do
    script+="read_liberty -ignore_miss_func $lib; "
  done
  mkdir -p "$out/cells"
  timeout "$time_limit" yosys -q -l "$out/cells/yosys.log" -p "$script write_verilog -noattr $out/cells/asap7_ss.v" \
    >/dev/null 2>&1 || fail "Yosys could not write the cell models, see $out/cells/yosys.log"
  need_files "$out/cells/asap7_ss.v"
}

run_netlist() {
  local cluster="$1"
  local tile="$2"
  need_icarus
  need_tools yosys
  need_files "$cluster" "$tile" $macro_models
  build_cells
  mkdir -p "$out/netlist"
  python3 scripts/reset_x/cell_stubs.py "$out/netlist/stubs.v" "$out/cells/asap7_ss.v" $macro_models \
    -- "$cluster" "$tile" || fail "cells without a model"
  echo "netlists: $cluster, $tile"
  simulate netlist "$out/cells/asap7_ss.v" $macro_models "$out/netlist/stubs.v" "$cluster" "$tile"
}

mode="${1:---rtl}"
case "$mode" in
  --rtl)
    need_icarus
    files=$(rtl_files) || fail "cannot read design.json"
    need_files $files $macro_models
    simulate rtl $files $macro_models
    [ $? -eq 0 ] || exit 1
    ;;

  --netlist)
    [ $# -eq 3 ] || fail "$usage"
    run_netlist "$2" "$3"
    [ $? -eq 0 ] || exit 1
    ;;

  --placed)
    need_icarus
    need_tools yosys openroad
    need_files build/npu_tile/placed.odb build/npu_cluster/placed.odb
    mkdir -p "$out/placed"
    for level in npu_tile npu_cluster; do
      RESET_X_DB=build/$level/placed.odb RESET_X_NETLIST=$out/placed/$level.v \
        timeout "$time_limit" openroad -no_init -exit -threads 1 scripts/reset_x/write_netlist.tcl \
        >"$out/placed/$level.log" 2>&1 || fail "OpenROAD could not write $out/placed/$level.v"
      need_files "$out/placed/$level.v"
    done
    echo "stand-in netlists written from the placed databases"
    run_netlist "$out/placed/npu_cluster.v" "$out/placed/npu_tile.v"
    [ $? -eq 0 ] || exit 1
    ;;

  --self-test)
    # A copy of the link ingress whose lnk_credit has lost its reset must fail.
    need_icarus
    files=$(rtl_files) || fail "cannot read design.json"
    need_files $files $macro_models
    mkdir -p "$out/self_test"
    mutant="$out/self_test/npu_link_ingress.sv"
    grep -v "^ *lnk_credit <= 1'b0;$" rtl/npu_link_ingress.sv >"$mutant"
    removed=$(( $(wc -l <rtl/npu_link_ingress.sv) - $(wc -l <"$mutant") ))
    [ "$removed" -eq 1 ] || fail "self-test: expected to remove one reset line, removed $removed"
    simulate self_test ${files/rtl\/npu_link_ingress.sv/$mutant} $macro_models | sed 's/^/  mutant: /'
    status=${PIPESTATUS[0]}
    if [ "$status" -eq 1 ] && grep -q "^RESETX BAD lnk_credit " "$out/self_test/sim.log"; then
      echo "RESET X PASS: self-test, lnk_credit without reset was caught"
    else
      fail "self-test, the mutant was not caught (status $status)"
    fi
    ;;

  *)
    fail "$usage"
    ;;
esac
