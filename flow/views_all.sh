#!/usr/bin/env bash
# ============================================================================
# views_all.sh : build the hand-off views and run both read-backs
# ============================================================================
# Usage: flow/views_all.sh VIEWS_DIR VARIANT SIGNOFF_DIR
#
# VIEWS_DIR receives the views of the routed variant (base or an ECO's);
# SIGNOFF_DIR is the sign-off run of that variant, whose timing the flat
# read-back is judged against. Steps:
# 1. Per mode (func, shift) and corner (slow, fast), in four parallel jobs:
#    the Liberty model (flow/views.tcl; the LEF with func slow) and the
#    SDC measurement (flow/view_sdc.tcl), one session each.
# 2. scripts/view_sdc.py: the plain SDC files and the reference pins.
# 3. GDS, netlist, SPEF; the LEF's M7 check.
# 4. Flat read-back (plain OpenSTA) per mode and corner, judged against
#    sign-off (scripts/readback_judge.py flat).
# 5. Model read-back per mode and corner, judged against the flat one
#    (scripts/readback_judge.py model).
# Every step runs whatever an earlier read-back gave; the script fails at the
# end if any step failed, and lists them in VIEWS_DIR/failed. A failed step
# that signoff/pending lists under the key views:STEP is a listed miss: it is
# printed and written to VIEWS_DIR/listed, and does not fail the script. A
# listed step that passes fails it, so that the list holds only real misses.

set -uo pipefail

views=${1:?usage: flow/views_all.sh VIEWS_DIR VARIANT SIGNOFF_DIR}
variant=${2:?usage: flow/views_all.sh VIEWS_DIR VARIANT SIGNOFF_DIR}
signoff_dir=${3:?usage: flow/views_all.sh VIEWS_DIR VARIANT SIGNOFF_DIR}
flow_dir=$(cd "$(dirname "$0")" && pwd)
project_dir=$(dirname "$flow_dir")
final=$project_dir/build/flow/results/asap7/uhuru_sync/$variant
logs=$views/logs
modes="func shift"
corners="slow fast"

mkdir -p "$logs" "$views/readback" "$views/sdc"
rm -f "$views"/uhuru_sync*.lib "$views"/uhuru_sync*.sdc "$views"/readback/* "$views"/sdc/* \
    "$views/failed" "$views/listed"
export UHURU_VIEWS_DIR=$views

pending=$project_dir/signoff/pending

listed() {
    grep -q "^views:$1[[:space:]]" "$pending" 2>/dev/null
}

fail() {
    if listed "$1"; then
        echo "$1" >> "$views/listed"
        echo "views: listed miss $1 (signoff/pending)"
    else
        echo "$1" >> "$views/failed"
        echo "views: FAIL $1"
    fi
}

passed() {
    if listed "$1"; then
        echo "listed_but_passed_$1" >> "$views/failed"
        echo "views: FAIL $1 passed but stands in signoff/pending: remove its row"
    fi
}

corner_name() {
    if [ "$1" = slow ]; then echo SS; else echo FF; fi
}

# 1. Models and SDC measurements, one job per mode and corner
for mode in $modes; do
    for corner in $corners; do
        (
            NUM_CORES=2 "$flow_dir/run.sh" views FLOW_VARIANT="$variant" CORNERS=$corner \
                VIEW_MODE=$mode LOG_DIR="$logs" > "$logs/job_views_${mode}_$corner.log" 2>&1 \
                || echo "model_${mode}_$corner" >> "$views/failed"
            NUM_CORES=2 "$flow_dir/run.sh" view_sdc FLOW_VARIANT="$variant" CORNERS=$corner \
                VIEW_MODE=$mode LOG_DIR="$logs" > "$logs/job_view_sdc_${mode}_$corner.log" 2>&1 \
                || echo "view_sdc_${mode}_$corner" >> "$views/failed"
        ) &
    done
done
wait

# 2. Plain SDC files and reference pins
python3 "$project_dir/scripts/view_sdc.py" "$views/sdc" "$views" | tee "$logs/view_sdc.log" \
    || fail view_sdc

# 3. Layout, netlist, parasitics; the abstract's M7 tracks
cp "$final/6_final.gds" "$views/uhuru_sync.gds" || fail copy_gds
cp "$final/6_final.v" "$views/uhuru_sync.v" || fail copy_netlist
cp "$final/6_final.spef" "$views/uhuru_sync.spef" || fail copy_spef
python3 "$project_dir/scripts/check_m7_lef.py" "$views/uhuru_sync.lef" | tee "$logs/m7_lef.log" \
    || fail m7_lef

# 4. Flat read-back, four jobs, then the judgement against sign-off
for mode in $modes; do
    for corner in $corners; do
        "$flow_dir/run.sh" readback_flat FLOW_VARIANT="$variant" CORNERS=$corner VIEW_MODE=$mode \
            > "$logs/readback_flat_${mode}_$corner.log" 2>&1 \
            || echo "readback_flat_${mode}_$corner" >> "$views/failed" &
    done
done
wait
for mode in $modes; do
    for corner in $corners; do
        python3 "$project_dir/scripts/readback_judge.py" flat \
            "$views/readback/flat_${mode}_$corner.tsv" \
            "$signoff_dir/timing/$mode/$(corner_name $corner)/sta.tsv" \
            "$views/sdc/reference.txt" | tee "$logs/judge_flat_${mode}_$corner.log" \
            && passed "judge_flat_${mode}_$corner" || fail "judge_flat_${mode}_$corner"
    done
done

# 5. Model read-back: top SDC, timing through the model, judgement
for mode in $modes; do
    for corner in $corners; do
        top_sdc=$views/readback/model_top_${mode}_$corner.sdc
        python3 "$project_dir/scripts/model_top_sdc.py" $mode $corner "$views/uhuru_sync_$mode.sdc" \
            "$views/sdc/reference.txt" "$top_sdc" || fail "model_top_sdc_${mode}_$corner"
        NUM_CORES=2 "$flow_dir/run.sh" views_check FLOW_VARIANT="$variant" CORNERS=$corner \
            VIEW_MODE=$mode LOG_DIR="$logs" > "$logs/job_views_check_${mode}_$corner.log" 2>&1 \
            || fail "views_check_${mode}_$corner"
        python3 "$project_dir/scripts/readback_judge.py" model \
            "$views/readback/model_${mode}_$corner.tsv" "$views/readback/flat_${mode}_$corner.tsv" \
            "$views/sdc/reference.txt" | tee "$logs/judge_model_${mode}_$corner.log" \
            && passed "judge_model_${mode}_$corner" || fail "judge_model_${mode}_$corner"
    done
done

if [ -s "$views/listed" ]; then
    echo "views: listed misses: $(tr '\n' ' ' < "$views/listed")"
fi
if [ -s "$views/failed" ]; then
    echo "views: failed: $(tr '\n' ' ' < "$views/failed")"
    exit 1
fi
if [ -s "$views/listed" ]; then
    echo "views: pass apart from the listed misses"
else
    echo "views: pass"
fi
