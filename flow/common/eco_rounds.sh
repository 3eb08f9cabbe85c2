#!/usr/bin/env bash
# ECO stage: a session that leaves eco_next behind is followed by another,
# which resumes from its database and eco_state.tcl
set -euo pipefail
rm -f "$BUILD_DIR/eco_next"
openroad -no_init -exit -threads "$THREADS" flow/common/eco.tcl
while [ -f "$BUILD_DIR/eco_next" ]; do
  rm -f "$BUILD_DIR/eco_next"
  ECO_RESUME=1 openroad -no_init -exit -threads "$THREADS" flow/common/eco.tcl
done
