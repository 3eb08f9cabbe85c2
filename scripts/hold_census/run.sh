#!/usr/bin/env bash
# Hold census of the top at the tree stage (before hold repair) and on the
# routed top: hold_census.tcl on build/npu_cluster, logs in build/hold_census.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/hold_census
mkdir -p "$out"
for stage in cts_tree final; do
  PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}" VT_TAGS="L SL" LEVEL=npu_cluster \
    BUILD_DIR=build/npu_cluster SDC_FILE=constraints/npu_cluster.sdc NPU_SDC_USE=flow STAGE=$stage \
    openroad -no_init -exit -threads 2 scripts/hold_census/hold_census.tcl >"$out/$stage.log" 2>&1 \
    || { tail -5 "$out/$stage.log"; echo "HOLD CENSUS FAIL: $stage"; exit 1; }
  sed -n '/^Hold census/,/^HOLD CENSUS/p' "$out/$stage.log"
done
