#!/bin/sh
# full program in one and three contexts, against the model and against direct exponentiation
set -eu
cd "$(dirname "$0")/../.."
build=${ENGINE_BUILD:-build/full-engine}
wrappers=${ENGINE_WRAPPERS:-asic fpga}

ENGINE_BUILD=$build ENGINE_IMAGES=full ENGINE_WRAPPERS="$wrappers" sh tb/engine/run.sh

for kind in $wrappers; do
  for case in ucode_full_1ctx ucode_full_3ctx; do
    PYTHONPATH=model:tb/engine python3 tb/engine/reference_check.py \
      --case "$build/cases/$case" --log "$build/$kind/$case.log"
  done
done
