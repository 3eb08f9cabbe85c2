#!/usr/bin/env bash
# Builds the cluster testbench with the latency probes bound in, runs the
# streaming layer and measures both latencies per tile.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/latency
mkdir -p "$out"
period_ns=0.9434
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module npu_cluster_tb --Mdir "$out/obj" \
  $files macros/*.v scripts/latency/latency_probe.sv >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "LATENCY FAIL: build"; exit 1; }

"$out/obj/Vnpu_cluster_tb" +test=stream +period_ns=$period_ns >"$out/stream.log" 2>&1 || true
grep -q "^BENCH PASS" "$out/stream.log" || { tail -5 "$out/stream.log"; echo "LATENCY FAIL: the bench run failed"; exit 1; }

python3 scripts/latency/measure_latency.py "$out/stream.log" $period_ns
