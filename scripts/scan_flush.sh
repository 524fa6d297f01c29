#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : scan flush test of a scan-inserted netlist
# ============================================================================
# Usage: scripts/scan_flush.sh [NETLIST]
#   NETLIST  default build/flow/results/asap7/uhuru_sync/base/6_final.v
#
# Icarus runs tb/scan_flush_tb.sv on NETLIST in shift mode. Passes when every
# chain returns the pattern intact with the polarity of its flop count, the
# eight lengths add up to the netlist's scan flops and differ by one at most.
# Work files go to build/gatesim/scan_flush/DIR_NAME/, after the netlist's
# folder and name. Exit 1 on any failure.
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$repo/build/flow/results/asap7/uhuru_sync/base/6_final.v}
tag=$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
work=$repo/build/gatesim/scan_flush/$tag
chains=8
start=$(date +%s)

verdict() {
    echo "wall time $(( $(date +%s) - start )) s"
    echo "SCAN FLUSH $1"
    [ "$1" = PASS ]
    exit $?
}

# Inputs and tools
if [ ! -f "$netlist" ]; then
    echo "no netlist $netlist"
    verdict FAIL
fi
for tool in iverilog vvp yosys timeout; do
    if ! command -v $tool > /dev/null; then
        echo "$tool not found"
        verdict FAIL
    fi
done
mkdir -p "$work"
echo "netlist $netlist"

# Scan flops in the netlist
scan_flops=$(grep -cE '^[[:space:]]*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+[[:space:]]' "$netlist")
echo "scan flops in the netlist $scan_flops"
if [ "$scan_flops" -lt $chains ]; then
    verdict FAIL
fi

# The pattern must be longer than the longest chain that still balances
longest=$(( (scan_flops + chains - 1) / chains ))
shift_cycles=$(( 2 * longest + 64 ))

# Build
if ! "$repo/scripts/gate_cells.sh" "$netlist" "$work/cells.v"; then
    verdict FAIL
fi
if ! timeout 1800 iverilog -g2012 -o "$work/scan_flush.vvp" -s scan_flush_tb \
        "$repo/tb/models/asap7_seq_cells.v" \
        "$repo/tb/models/icg_model.sv" \
        "$repo/tb/models/fakeram_256x64.sv" \
        "$work/cells.v" \
        "$netlist" \
        "$repo/tb/scan_flush_tb.sv" > "$work/iverilog.log" 2>&1; then
    tail -20 "$work/iverilog.log"
    echo "iverilog failed"
    verdict FAIL
fi

# Run
timeout 3600 vvp -n "$work/scan_flush.vvp" +shift_cycles=$shift_cycles | tee "$work/scan_flush.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
    echo "vvp exit status $status (124 is a time-out)"
    verdict FAIL
fi

# Lengths against the netlist
awk -v chains=$chains -v scan_flops="$scan_flops" '
    /^chain [0-9]+ length / {
        seen++
        if ($NF != "PASS") failed++
        if ($4 !~ /^[0-9]+$/) next
        measured++
        length_sum += $4
        if (measured == 1 || $4 < shortest) shortest = $4
        if (measured == 1 || $4 > longest) longest = $4
    }
    END {
        printf "chains %d of %d, %d measured, lengths %d to %d, sum %d, scan flops %d\n", \
            seen, chains, measured, shortest, longest, length_sum, scan_flops
        if (seen != chains) { print "chain lines missing"; exit 1 }
        if (failed) { print "chains failed"; exit 1 }
        if (length_sum != scan_flops) { print "lengths do not add up to the scan flops"; exit 1 }
        if (longest - shortest > 1) { print "chains differ by more than one flop"; exit 1 }
    }
' "$work/scan_flush.log"
if [ $? -ne 0 ]; then
    verdict FAIL
fi
verdict PASS
