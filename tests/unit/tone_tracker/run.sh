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
build=${UNIT_BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit_a}/$unit

# Vectors
gen_flags=()
if [ "${1:-}" = corrupt ]; then
  gen_flags+=(--corrupt)
fi
python3 "$here/gen_vectors.py" "$build" "${gen_flags[@]}"

# Build
verilator --binary --timing -j 4 --timescale 1ns/1ps --x-assign unique --x-initial unique --assert \
  --top-module ${unit}_tb -Mdir "$build/obj" \
  "$repo/tests/unit/icg_model.sv" \
  "$repo/rtl/clock_gate.sv" \
  "$repo/rtl/track_seed.sv" \
  "$repo/rtl/$unit.sv" \
  "$here/${unit}_tb.sv" > "$build/verilator.log"

# Run, with every register that has no reset starting at a random value
"$build/obj/V${unit}_tb" +verilator+rand+reset+2 +verilator+seed+3 +vectors="$build" | tee "$build/sim.log"
grep -q "^UNIT PASS" "$build/sim.log"
