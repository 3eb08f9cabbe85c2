#!/usr/bin/env bash
# Hold census of a level (npu_tile or npu_cluster, the top by default) at
# the tree stage, before hold repair, and routed: logs in build/hold_census.
set -euo pipefail
cd "$(dirname "$0")/../.."
level=${1:-npu_cluster}
case $level in
  npu_tile|npu_cluster) ;;
  *) echo "HOLD CENSUS FAIL: no level $level"; exit 1 ;;
esac
build=${BUILD_DIR:-build/$level}
out=build/hold_census/$level
mkdir -p "$out"
for stage in cts_tree final; do
  PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}" VT_TAGS="L SL" LEVEL=$level \
    BUILD_DIR=$build SDC_FILE=constraints/$level.sdc NPU_SDC_USE=flow STAGE=$stage \
    openroad -no_init -exit -threads 2 scripts/hold_census/hold_census.tcl >"$out/$stage.log" 2>&1 \
    || { tail -5 "$out/$stage.log"; echo "HOLD CENSUS FAIL: $level $stage"; exit 1; }
  sed -n '/^Hold census/,/^HOLD CENSUS/p' "$out/$stage.log"
done
