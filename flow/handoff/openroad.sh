#!/bin/sh
# Usage: openroad.sh LEVEL LOG_NAME SCRIPT [NAME=VALUE ...]
# Runs one OpenROAD session of the hand-off on build/LEVEL, read only.
set -eu
level=$1
log_name=$2
script=$3
shift 3

export LEVEL=$level BUILD_DIR=build/$level SDC_FILE=constraints/$level.sdc
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export VT_TAGS=${VT_TAGS:-L SL}
export PYTHON_EXE=${PYTHON_EXE:-python3}
export HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
export HANDOFF_RAW_DIR=${HANDOFF_RAW_DIR:-$HANDOFF_DIR/work/$level}
mkdir -p "$HANDOFF_DIR/logs"
log=$HANDOFF_DIR/logs/$log_name.log

if ! env "$@" openroad -no_init -exit -threads "${HANDOFF_THREADS:-2}" "$script" > "$log" 2>&1; then
  grep -h '^FAIL\|^Error' "$log" || true
  tail -5 "$log"
  exit 1
fi
