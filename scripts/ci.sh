#!/bin/bash
# ----------------------------------------------------------------------------
# ci.sh : checks run on every landing
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Function: lock, design and bench on the top, mutants once the bench passes
signoff run signoff/tsm_top.toml --only lock,design,bench,mutants --out build/signoff/ci-function

# Slice through global placement, floorplan and scan targets
make place-tsm_slice NUM_CORES=8
make check-floorplan-tsm_slice

# Early constraint checks on every level
make early-tsm_slice
make early-tsm_merger EARLY_INPUT=synth
make early-tsm_top EARLY_INPUT=synth
