#!/usr/bin/env bash
# Latency probes on the cluster testbench, on the RTL or on the netlists
set -euo pipefail
cd "$(dirname "$0")/../.."

period_ns=0.9434

if [ $# -eq 0 ]; then
  out=build/latency
  mkdir -p "$out"
  files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module npu_cluster_tb --Mdir "$out/obj" \
    $files macros/*.v scripts/latency/latency_probe.sv >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "LATENCY FAIL: build"; exit 1; }

  "$out/obj/Vnpu_cluster_tb" +test=stream +period_ns=$period_ns >"$out/stream.log" 2>&1 || true
  grep -q "^BENCH PASS" "$out/stream.log" || { tail -5 "$out/stream.log"; echo "LATENCY FAIL: the bench run failed"; exit 1; }

  python3 scripts/latency/measure_latency.py "$out/stream.log" $period_ns
  exit
fi

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

out=build/latency_netlist
usage="usage: $0 [--netlist TILE_NETLIST CLUSTER_NETLIST | --stand-in]"
for tool in python3 yosys verilator timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "tool $tool not found"
done
mkdir -p "$out"
start=$SECONDS

case "$1" in
  --netlist)
    [ $# -eq 3 ] || fail "$usage"
    tile_netlist=$2
    cluster_netlist=$3
    ;;
  # placed netlists, until routed ones exist
  --stand-in)
    [ $# -eq 1 ] || fail "$usage"
    command -v openroad >/dev/null 2>&1 || fail "tool openroad not found"
    tile_netlist=$out/tile.v
    cluster_netlist=$out/cluster.v
    for level in tile cluster; do
      db=build/npu_$level/placed.odb
      netlist=$out/$level.v
      [ -s "$db" ] || fail "no placed database $db"
      rm -f "$netlist"
      LATENCY_DB=$db LATENCY_NETLIST=$netlist openroad -no_init -exit scripts/latency/stand_in.tcl \
        >"$out/stand_in_$level.log" 2>&1 || fail "OpenROAD could not write $netlist (see $out/stand_in_$level.log)"
      echo "Stand-in $netlist from $db of $(date -u -r "$db" '+%Y-%m-%d %H:%M') UTC"
    done
    ;;
  *)
    fail "$usage"
    ;;
esac

for netlist in "$tile_netlist" "$cluster_netlist"; do
  [ -s "$netlist" ] || fail "netlist $netlist missing or empty"
done
echo "Netlists: tile $tile_netlist, cluster $cluster_netlist"

# Cell models from the kit's SS Liberty, LVT and SLVT
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_nldm_2* 2>/dev/null || true)
[ "$(echo "$libs" | grep -c .)" -eq 10 ] || fail "expected 10 LVT and SLVT SS Liberty files in $FLOW_HOME/platforms/asap7/lib/NLDM"
yosys -q -l "$out/yosys.log" -p "$(for lib in $libs; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) write_verilog -noattr $out/cells.v" \
  >/dev/null 2>&1 || fail "Yosys could not read the Liberty files (see $out/yosys.log)"

# Probe points, missing models and the list of sequential cells
if ! python3 scripts/latency/netlist_cells.py "$out" "$out/cells.v" "$tile_netlist" "$cluster_netlist" macros/*.v \
  >"$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  grep -q "^LATENCY FAIL" "$out/cells.log" && exit 1
  fail "the netlist check crashed (see $out/cells.log)"
fi
cat "$out/cells.log"

# Sequential cell models against their reference behaviour
timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_cell_check --Mdir "$out/cell_obj" -I"$out" \
  "$out/cells.v" "$out/stubs.v" macros/icg_model.v scripts/latency/cell_check.sv >"$out/cell_build.log" 2>&1 \
  || { tail -20 "$out/cell_build.log"; fail "cell check build"; }
timeout 300 "$out/cell_obj/Vlatency_cell_check" >"$out/cell_check.log" 2>&1 || true
grep "^CELL" "$out/cell_check.log" | head -5
grep -q "^CELL CHECK PASS" "$out/cell_check.log" || fail "sequential cell models (see $out/cell_check.log)"

# The C++ is compiled without optimization to keep the build short. The
# stream run still takes only seconds.
timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --top-module npu_cluster_tb --Mdir "$out/obj" \
  "$out/cells.v" "$out/stubs.v" macros/*.v rtl/npu_pkg.sv "$tile_netlist" "$cluster_netlist" \
  tb/npu_cluster_tb.sv scripts/latency/latency_probe.sv >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build"; }
echo "Built in $((SECONDS - start)) s"

timeout 900 "$out/obj/Vnpu_cluster_tb" +test=stream +period_ns=$period_ns >"$out/stream.log" 2>&1 || true
grep -q "^BENCH PASS" "$out/stream.log" || { tail -5 "$out/stream.log"; fail "the bench run failed"; }
echo "Run time: $((SECONDS - start)) s in all"

python3 scripts/latency/measure_latency.py "$out/stream.log" $period_ns
