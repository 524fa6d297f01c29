#!/usr/bin/env bash
# ============================================================================
# bench_on.sh : the ECO 1 run reset_regs on a given RTL folder
# ============================================================================
# Usage: eco/eco1/bench_on.sh RTL_DIR
#   RTL_DIR   folder with the 22 RTL files of design.json, e.g. rtl (1.0) or
#             build/eco1/src/rtl (ECO 1)
#
# Verilator builds the patched bench of build/eco1/src/tb (written by
# eco/eco1/prepare.sh) against RTL_DIR and runs +test=reset_regs from the
# project's root, as the sign-off bench check does; the macro model is the
# one signoff/uhuru_sync.common.toml names. Work files go to
# build/eco1/bench_on/NAME/, NAME after RTL_DIR. Exit 0 only when the run's
# last line is BENCH PASS.
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: eco/eco1/bench_on.sh RTL_DIR" >&2
    exit 1
fi

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(cd "$1" 2> /dev/null && pwd) || { echo "no folder $1"; exit 1; }
src=$repo/build/eco1/src
vectors=build/eco1/src/tb/vectors
name=$(printf '%s' "${1%/}" | tr '/.' '__')
work=$repo/build/eco1/bench_on/$name

if [ ! -f "$src/tb/uhuru_sync_tb.sv" ] || [ ! -f "$repo/$vectors/reset_regs_cmd.hex" ]; then
    echo "no patched bench in $src: run eco/eco1/prepare.sh"
    exit 1
fi
if ! command -v verilator > /dev/null; then
    echo "verilator not found"
    exit 1
fi

# RTL files in the order of design.json, taken from RTL_DIR
rtl_files=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  "$repo/design.json"); do
    if [ ! -f "$rtl_dir/$(basename "$file")" ]; then
        echo "no $(basename "$file") in $rtl_dir"
        exit 1
    fi
    rtl_files+=("$rtl_dir/$(basename "$file")")
done

echo "RTL: $rtl_dir"
echo "bench: $src/tb/uhuru_sync_tb.sv, vectors $vectors"
rm -rf "$work"
mkdir -p "$work"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module uhuru_sync_tb \
        --build-jobs 4 -Mdir "$work/obj" \
        "${rtl_files[@]}" "$repo/tb/models/fakeram_256x64.sv" \
        "$src/tb/models/icg_model.sv" "$src/tb/uhuru_sync_tb.sv" \
        > "$work/verilator.log" 2>&1; then
    tail -20 "$work/verilator.log"
    echo "verilator failed"
    exit 1
fi

cd "$repo" || exit 1
timeout 300 "$work/obj/Vuhuru_sync_tb" +test=reset_regs +vectors="$vectors" +period_ns=1.0 \
    > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
echo "exit status $status"
# Verilator's own closing lines start with "- "; the bench's last line before
# them must be BENCH PASS, with no BENCH FAIL anywhere
last=$(grep -v '^- ' "$work/run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$work/run.log"; then
    echo "reset_regs: FAIL on $rtl_dir"
    exit 1
fi
echo "reset_regs: PASS on $rtl_dir"
