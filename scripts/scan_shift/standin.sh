#!/usr/bin/env bash
# Stand-in netlists from the placed databases, until the routed netlists
# (build/npu_tile/final.v, build/npu_cluster/final.v) exist. The cluster's
# placed database holds the tiles as black boxes, so the cluster's shift
# simulation takes the tile's stand-in as the npu_tile module.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/scan_shift/standin
mkdir -p "$out"
for level in npu_tile npu_cluster; do
  [ -s "build/$level/placed.odb" ] || { echo "STANDIN FAIL: build/$level/placed.odb missing"; exit 1; }
  DB="build/$level/placed.odb" OUT="$out/$level.v" \
    openroad -no_init -exit scripts/scan_shift/standin.tcl >"$out/$level.log" 2>&1 \
    || { tail -5 "$out/$level.log"; echo "STANDIN FAIL: $level"; exit 1; }
  [ -s "$out/$level.v" ] || { echo "STANDIN FAIL: $out/$level.v not written"; exit 1; }
  echo "$out/$level.v from build/$level/placed.odb ($(sha256sum "build/$level/placed.odb" | cut -c1-12))"
done
