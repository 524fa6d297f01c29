#!/usr/bin/env bash
# ============================================================================
# run.sh : gated register bank unit test
# ============================================================================
# Usage: run.sh [corrupt]
#   corrupt  changes one expected count; the run must then fail
set -euo pipefail

unit=gated_banks
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit_a}/$unit
mkdir -p "$build"

run_flags=()
if [ "${1:-}" = corrupt ]; then
  run_flags+=(+corrupt)
fi

# Build
verilator --binary --timing -j 4 --timescale 1ns/1ps --x-assign unique --x-initial unique --assert \
  --top-module ${unit}_tb -Mdir "$build/obj" \
  "$repo/tests/unit/icg_model.sv" \
  "$repo/rtl/clock_gate.sv" \
  "$repo/rtl/session_state.sv" \
  "$repo/rtl/event_counters.sv" \
  "$repo/rtl/stream_fifo.sv" \
  "$repo/rtl/tone_tracker.sv" \
  "$here/${unit}_tb.sv" > "$build/verilator.log"

# Run, with every register that has no reset starting at a random value
"$build/obj/V${unit}_tb" +verilator+rand+reset+2 +verilator+seed+3 "${run_flags[@]}" | tee "$build/sim.log"
grep -q "^UNIT PASS" "$build/sim.log"
