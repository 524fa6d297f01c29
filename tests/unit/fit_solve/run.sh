#!/usr/bin/env bash
# =============================================================================
# run.sh : fit_solve and session_state unit tests
# =============================================================================
# Usage: tests/unit/fit_solve/run.sh [gen_vectors.py options, e.g. --corrupt 5]
# Builds in $UNIT_BUILD (default build/unit_b) with Verilator, 4 threads.

set -euo pipefail

HERE="$(cd "$(dirname "$0")" && pwd)"
ROOT="$(cd "$HERE/../../.." && pwd)"
BUILD="${UNIT_BUILD:-$ROOT/build/unit_b}"
THREADS=4

mkdir -p "$BUILD"

# Vectors
python3 "$HERE/gen_vectors.py" "$BUILD/fit_solve_vectors.txt" "$@"

# fit_solve
verilator --binary --timing -j "$THREADS" -Wno-fatal \
  --top-module fit_solve_tb --Mdir "$BUILD/obj_fit_solve" -o fit_solve_tb \
  "$HERE/fit_solve_tb.sv" "$HERE/clock_gate.sv" \
  "$ROOT/rtl/fit_norm.sv" "$ROOT/rtl/fit_recip.sv" "$ROOT/rtl/fit_solve.sv" \
  > "$BUILD/build_fit_solve.log" 2>&1 || { cat "$BUILD/build_fit_solve.log"; exit 1; }
"$BUILD/obj_fit_solve/fit_solve_tb" +vectors="$BUILD/fit_solve_vectors.txt" \
  | tee "$BUILD/fit_solve.log"
grep -q "vectors passed" "$BUILD/fit_solve.log"

# session_state
verilator --binary --timing -j "$THREADS" -Wno-fatal \
  --top-module session_state_tb --Mdir "$BUILD/obj_session_state" -o session_state_tb \
  "$HERE/session_state_tb.sv" "$HERE/clock_gate.sv" "$ROOT/rtl/session_state.sv" \
  > "$BUILD/build_session_state.log" 2>&1 || { cat "$BUILD/build_session_state.log"; exit 1; }
"$BUILD/obj_session_state/session_state_tb" | tee "$BUILD/session_state.log"
grep -q "directed checks passed" "$BUILD/session_state.log"

echo "UNIT PASS"
