#!/usr/bin/env bash
# ============================================================================
# run.sh : uhuru_sync smoke test
# ============================================================================
# Usage: run.sh [corrupt]
#   corrupt  flips one expected bit; the run must then fail
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${UNIT_BUILD_DIR:-$(cd "$(dirname "$0")/../../.." && pwd)/build/unit_c}/top_smoke
mkdir -p "$build"

# Vectors
gen_flags=()
if [ "${1:-}" = corrupt ]; then
  gen_flags+=(--corrupt)
fi
python3 "$here/gen_vectors.py" "$build/vectors" "${gen_flags[@]}"

# Build
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module top_smoke_tb -Mdir "$build/obj" \
  "$repo/tests/unit/icg_model.sv" \
  "$here/fakeram_256x64.sv" \
  "$repo"/rtl/*.sv \
  "$here/top_smoke_tb.sv" > "$build/verilator.log"

# Runs
status=0
for run in workload mixed control reset; do
  run_flags=(+run=$run +vectors="$build/vectors")
  if [ $run = reset ]; then
    run_flags+=(+reset_at=700)
  fi
  "$build/obj/Vtop_smoke_tb" "${run_flags[@]}" | tee "$build/$run.log"
  if ! grep -q "^SMOKE PASS" "$build/$run.log"; then
    status=1
  fi
done
exit $status
