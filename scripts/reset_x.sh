#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset test of gate netlists
# ============================================================================
# Usage: scripts/reset_x.sh [--reset-cycles N] [--tb DIR] [--work DIR] [NETLIST]
#   NETLIST         default: both build/flow/results/asap7/uhuru_sync/base/
#                   1_2_yosys.v and 6_final.v
#   --reset-cycles  rst_n low time in core_clk cycles, default 8 (the minimum
#                   of the interface specification, section 5)
#   --tb            bench folder holding reset_x_tb.sv and models/, default
#                   tb (an ECO's: build/eco/NAME/src/tb, scripts/eco_prepare.sh)
#   --work          folder for the work files, default build/gatesim/reset_x
#
# Icarus runs TB/reset_x_tb.sv on each netlist. Work files go to
# WORK/DIR_NAME_reset_N/, after the netlist's folder and name and the reset
# length; a bench other than tb adds _tb_PATH, after the bench folder.
# Exit 1 when any netlist fails or cannot be run.
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
results=$repo/build/flow/results/asap7/uhuru_sync/base
reset_cycles=8
tb=$repo/tb
tb_suffix=
work_root=$repo/build/gatesim/reset_x
usage="usage: scripts/reset_x.sh [--reset-cycles N] [--tb DIR] [--work DIR] [NETLIST]"

while [ $# -gt 0 ]; do
    case $1 in
        --reset-cycles)
            reset_cycles=${2:?$usage}
            shift 2
            ;;
        --tb)
            tb_arg=${2:?$usage}
            tb=$(cd "$tb_arg" 2> /dev/null && pwd) || { echo "no bench folder $tb_arg"; echo "RESET X FAIL"; exit 1; }
            if [ "$tb" != "$repo/tb" ]; then
                tb_suffix=_tb_$(printf '%s' "${tb_arg%/}" | tr '/.' '__')
            fi
            shift 2
            ;;
        --work)
            work_root=${2:?$usage}
            shift 2
            ;;
        -*)
            echo "$usage"
            exit 1
            ;;
        *)
            break
            ;;
    esac
done
if [ $# -gt 1 ]; then
    echo "$usage"
    exit 1
fi
if [ $# -gt 0 ]; then
    netlists=("$1")
else
    netlists=("$results/1_2_yosys.v" "$results/6_final.v")
fi

# One netlist; 0 on pass
run_netlist() {
    local netlist=$1
    local tag
    local work
    local status

    echo "netlist $netlist"
    echo "bench $tb/reset_x_tb.sv"
    if [ ! -f "$netlist" ]; then
        echo "no netlist $netlist"
        return 1
    fi
    tag=$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
    work=$work_root/${tag}_reset_$reset_cycles$tb_suffix
    mkdir -p "$work"

    # Build
    if ! "$repo/scripts/gate_cells.sh" "$netlist" "$work/cells.v"; then
        return 1
    fi
    if ! timeout 1800 iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb \
            "$tb/models/asap7_seq_cells.v" \
            "$tb/models/icg_model.sv" \
            "$tb/models/fakeram_256x64.sv" \
            "$work/cells.v" \
            "$netlist" \
            "$tb/reset_x_tb.sv" > "$work/iverilog.log" 2>&1; then
        tail -20 "$work/iverilog.log"
        echo "iverilog failed"
        return 1
    fi

    # Run
    timeout 1800 vvp -n "$work/reset_x.vvp" +reset_cycles="$reset_cycles" | tee "$work/reset_x.log"
    status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
        echo "vvp exit status $status (124 is a time-out)"
        return 1
    fi
    grep -q '^failures 0$' "$work/reset_x.log"
}

# Every netlist, then one verdict
for tool in iverilog vvp yosys timeout; do
    if ! command -v $tool > /dev/null; then
        echo "$tool not found"
        echo "RESET X FAIL"
        exit 1
    fi
done

failed=0
for netlist in "${netlists[@]}"; do
    start=$(date +%s)
    if run_netlist "$netlist"; then
        echo "netlist passed, wall time $(( $(date +%s) - start )) s"
    else
        echo "netlist failed, wall time $(( $(date +%s) - start )) s"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "RESET X FAIL"
    exit 1
fi
echo "RESET X PASS"
