#!/usr/bin/env bash
# ============================================================================
# run.sh : track_seed and tone_tracker unit test
# ============================================================================
# Usage: run.sh [corrupt]
#   corrupt  changes one expected value; the run must then fail
set -euo pipefail

unit=tone_tracker
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD_DIR:-/var/cache/uhuru_build/unit_a}/$unit

# Vectors
gen_flags=()
if [ "${1:-}" = corrupt ]; then
  gen_flags+=(--corrupt)
fi
python3 "$here/gen_vectors.py" "$build" "${gen_flags[@]}"

# Build
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module ${unit}_tb -Mdir "$build/obj" \
  "$repo/rtl/track_seed.sv" \
  "$repo/rtl/$unit.sv" \
  "$here/${unit}_tb.sv" > "$build/verilator.log"

# Run
"$build/obj/V${unit}_tb" +vectors="$build" | tee "$build/sim.log"
grep -q "^UNIT PASS" "$build/sim.log"
