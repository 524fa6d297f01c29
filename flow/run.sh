#!/usr/bin/env bash
# ============================================================================
# run.sh : drive ORFS for uhuru_sync into the build folder
# ============================================================================
# Usage: flow/run.sh STAGE [MAKE_VARIABLE=VALUE ...]
#   STAGE: synth, size, floorplan, place, report, check, endpoints, freeze, clocks, skew,
#          cts_trial, eco_timing, views, view_sdc, readback_flat, views_check, eco_synth, eco, port_hold,
#          ready_paths,
#          hold_trace,
#          all (synth to check),
#          or any ORFS make target (clean_place, do-3_3_place_gp, ...).
# WORK_HOME defaults to build/flow of the project; FLOW_VARIANT to base.

set -euo pipefail

flow_dir=$(cd "$(dirname "$0")" && pwd)
project_dir=$(dirname "$flow_dir")
stage=${1:?usage: flow/run.sh STAGE [MAKE_VARIABLE=VALUE ...]}
shift

export WORK_HOME=${WORK_HOME:-$project_dir/build/flow}
export FLOW_VARIANT=${FLOW_VARIANT:-base}
for arg in "$@"; do
    case $arg in
        FLOW_VARIANT=*) export FLOW_VARIANT=${arg#FLOW_VARIANT=} ;;
        WORK_HOME=*)    export WORK_HOME=${arg#WORK_HOME=} ;;
    esac
done
mkdir -p "$WORK_HOME"

# Eight threads for every tool of the flow unless NUM_CORES says fewer
num_cores=${NUM_CORES:-8}

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's
# command line. DFFHQx4 has no scan twin. SLVT flops, scan flops and latches
# are kept out so that every sequential cell stays LVT, and ICG* so that the
# RTL's clock gates are never resized.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DLL*_ASAP7_75t_SL"

# ORFS's make runs serially: its rules for a stage's side products (the .sdc
# beside each .odb) hold only in order, so a parallel make from a caller's
# MAKEFLAGS (make -j 2 test) is cleared here.
orfs() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$FLOW_HOME" \
        DESIGN_CONFIG="$flow_dir/config.mk" \
        WORK_HOME="$WORK_HOME" \
        FLOW_VARIANT="$FLOW_VARIANT" \
        NUM_CORES=$num_cores \
        DONT_USE_CELLS="$dont_use" \
        "$@"
}

# The views folder as an absolute path, since make runs in $FLOW_HOME
views_dir() {
    local dir=${UHURU_VIEWS_DIR:-$project_dir/build/views}
    case $dir in
        /*) echo "$dir" ;;
        *)  echo "$PWD/$dir" ;;
    esac
}

# The value of a make variable given on the command line, else of the
# environment: make_arg NAME ARGS...
make_arg() {
    local name=$1
    local value=${!name:-}
    shift
    for arg in "$@"; do
        case $arg in
            "$name"=*) value=${arg#"$name"=} ;;
        esac
    done
    echo "$value"
}

# One of the project's own openroad scripts, with the flow's environment
run_tcl() {
    local script=$1
    local log=$2
    shift 2
    orfs run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="$log" "$@"
}

case $stage in
    synth)
        orfs synth "$@"
        run_tcl "$flow_dir/report_synth.tcl" 1_uhuru_report "$@"
        ;;
    size)
        run_tcl "$flow_dir/size_die.tcl" 1_uhuru_size "$@"
        ;;
    floorplan)
        orfs floorplan "$@"
        ;;
    place)
        orfs place "$@"
        ;;
    report)
        run_tcl "$flow_dir/report_place.tcl" 3_uhuru_report "$@"
        ;;
    freeze)
        export UHURU_PLACE_ODB=${UHURU_PLACE_ODB:-$WORK_HOME/results/asap7/uhuru_sync/$FLOW_VARIANT/3_place.odb}
        run_tcl "$flow_dir/freeze_outline.tcl" 3_uhuru_freeze "$@"
        ;;
    clocks)
        # UHURU_ODB and UHURU_OUT name the database and the report; CORNERS=slow or fast
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        run_tcl "$project_dir/scripts/clock_report.tcl" uhuru_clocks "$@"
        ;;
    cts_trial)
        # A tree on UHURU_ODB with UHURU_CTS_ARGS, reported before repair
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        run_tcl "$project_dir/scripts/cts_trial.tcl" uhuru_cts_trial "$@"
        ;;
    eco_timing)
        # VT swaps on the routed database, then the final report and GDS
        # again. The routed database is kept as 6_1_fill_route.odb, so the
        # stage always starts from what detailed routing left. Swaps are
        # chosen and judged in func mode, judged again in shift mode, and the
        # survivors judged in func mode once more before the database is
        # written. UHURU_ECO_PASSES runs a subset, for the negative test.
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        results=$WORK_HOME/results/asap7/uhuru_sync/$FLOW_VARIANT
        if [ ! -f "$results/6_1_fill_route.odb" ] || [ "$results/5_route.odb" -nt "$results/6_1_fill_route.odb" ]; then
            cp "$results/6_1_fill.odb" "$results/6_1_fill_route.odb"
        fi
        for pass in ${UHURU_ECO_PASSES:-swap shift final}; do
            case $pass in
                swap)  rm -f "$results/eco_timing_swaps.txt" ;;
                shift) rm -f "$results/eco_timing_swaps_shift.txt" ;;
            esac
            UHURU_ECO_PASS=$pass run_tcl "$flow_dir/eco_timing.tcl" 6_uhuru_eco_timing_$pass "$@"
        done
        if [ -n "${UHURU_ECO_PASSES:-}" ]; then
            exit 0
        fi
        orfs do-6_report "$@"
        orfs do-gds "$@"
        ;;
    skew)
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        run_tcl "$flow_dir/useful_skew.tcl" 5_uhuru_useful_skew "$@"
        ;;
    eco_synth)
        # Synthesis of an ECO's patched RTL in build/eco/NAME/src
        # (scripts/eco_prepare.sh); the variant is the ECO's name
        name=${ECO_NAME:?eco_synth needs ECO_NAME}
        export FLOW_VARIANT=$name
        orfs synth FLOW_VARIANT=$name \
            VERILOG_FILES="$(ls "$project_dir"/build/eco/$name/src/rtl/*.sv | sort | tr '\n' ' ')" "$@"
        ;;
    eco)
        # A functional ECO on the routed database of ECO_BASE (default base):
        # plan, edit and global route, detailed route (again with more nets
        # after DRT-1231), report, GDS
        name=${ECO_NAME:?eco needs ECO_NAME}
        export FLOW_VARIANT=$name
        export UHURU_ECO_BASE=${ECO_BASE:-base}
        results=$WORK_HOME/results/asap7/uhuru_sync
        logs=$WORK_HOME/logs/asap7/uhuru_sync/$name
        export UHURU_ECO_PLAN=$results/$name/eco_plan.tcl
        export UHURU_ECO_EXTRA=$results/$name/eco_extra_pins.txt
        python3 "$project_dir/scripts/eco_cone.py" "$results/$UHURU_ECO_BASE/1_2_yosys.v" \
            "$results/$name/1_2_yosys.v" "$UHURU_ECO_PLAN"
        run_tcl "$flow_dir/eco.tcl" 6_uhuru_eco FLOW_VARIANT=$name "$@"
        rm -f "$UHURU_ECO_EXTRA"
        touch "$UHURU_ECO_EXTRA"
        routed=0
        for attempt in 1 2 3 4; do
            log=6_uhuru_eco_route_$attempt
            if run_tcl "$flow_dir/eco_route.tcl" "$log" FLOW_VARIANT=$name "$@"; then
                routed=1
                break
            fi
            pin=$(sed -n 's/.*DRT-1231\] Pin \(\S*\) does not have access point.*/\1/p' \
                "$logs/$log.log" | head -1 | tr -d '\\')
            if [ -z "$pin" ]; then
                echo "eco: routing attempt $attempt failed without DRT-1231"
                exit 1
            fi
            echo "eco: attempt $attempt: $pin without access point; its net is routed again"
            echo "$pin" >> "$UHURU_ECO_EXTRA"
        done
        if [ $routed -ne 1 ]; then
            echo "eco: not routed after 4 attempts"
            exit 1
        fi
        orfs do-6_report FLOW_VARIANT=$name "$@"
        cp "$results/$UHURU_ECO_BASE/6_final.sdc" "$results/$name/6_final.sdc"
        orfs do-gds FLOW_VARIANT=$name "$@"
        ;;
    views)
        # One timing model (VIEW_MODE, CORNERS); the LEF with func slow
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        export UHURU_VIEWS_DIR=$(views_dir)
        export VIEW_MODE=$(make_arg VIEW_MODE "$@")
        corner=$(make_arg CORNERS "$@")
        rm -f "$UHURU_VIEWS_DIR/uhuru_sync_${VIEW_MODE}_$corner.lib"
        run_tcl "$flow_dir/views.tcl" "6_uhuru_views_${VIEW_MODE}_$corner" "$@"
        ;;
    view_sdc)
        # One mode and corner of the hand-off SDC; VIEW_MODE=func or shift
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        export UHURU_VIEWS_DIR=$(views_dir)
        export VIEW_MODE=$(make_arg VIEW_MODE "$@")
        corner=$(make_arg CORNERS "$@")
        # A failed session must not leave an earlier run's files behind
        rm -f "$UHURU_VIEWS_DIR/sdc/effective_${VIEW_MODE}_$corner.sdc" \
            "$UHURU_VIEWS_DIR/sdc/arrival_${VIEW_MODE}_$corner.txt"
        run_tcl "$flow_dir/view_sdc.tcl" "6_uhuru_view_sdc_${VIEW_MODE}_$corner" "$@"
        ;;
    readback_flat)
        # Plain OpenSTA on the delivered views at one mode and corner
        # (VIEW_MODE, CORNERS); writes VIEWS/readback/flat_MODE_CORNER.tsv
        corner=$(make_arg CORNERS "$@")
        mode=$(make_arg VIEW_MODE "$@")
        lib_var=$(echo "$corner" | tr '[:lower:]' '[:upper:]')_LIB_FILES
        libs=$(orfs "print-$lib_var" "$@" | sed -n "s/^$lib_var: //p")
        if [ -z "$libs" ]; then
            echo "readback_flat: no Liberty files for corner '$corner'"
            exit 1
        fi
        out=$(views_dir)/readback/flat_${mode}_$corner.tsv
        mkdir -p "$(dirname "$out")"
        rm -f "$out"
        READBACK_MODE=$mode READBACK_CORNER=$corner READBACK_VIEWS=$(views_dir) \
            READBACK_LIBS="$libs" READBACK_OUT=$out \
            sta -no_splash -exit "$project_dir/scripts/readback_flat.tcl"
        test -s "$out"
        ;;
    views_check)
        # Read-back of the views at one corner; the log must end in a pass
        export UHURU_VIEWS_DIR=$(views_dir)
        export VIEW_MODE=$(make_arg VIEW_MODE "$@")
        log=6_uhuru_views_check_${VIEW_MODE}_$(make_arg CORNERS "$@")
        log_dir=$(make_arg LOG_DIR "$@")
        log_dir=${log_dir:-$WORK_HOME/logs/asap7/uhuru_sync/$FLOW_VARIANT}
        run_tcl "$project_dir/scripts/views_check.tcl" "$log" "$@"
        grep -q "^views_check: pass" "$log_dir/$log.log"
        ;;
    ready_paths)
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        run_tcl "$project_dir/scripts/ready_paths.tcl" uhuru_ready_paths "$@"
        ;;
    hold_trace)
        run_tcl "$project_dir/scripts/trace_hold_buffers.tcl" uhuru_hold_trace "$@"
        ;;
    port_hold)
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        run_tcl "$project_dir/scripts/port_hold.tcl" uhuru_port_hold "$@"
        ;;
    check)
        run_tcl "$project_dir/scripts/check_floorplan.tcl" 3_uhuru_check "$@"
        ;;
    endpoints)
        results=$WORK_HOME/results/asap7/uhuru_sync/$FLOW_VARIANT
        export UHURU_ODB=${UHURU_ODB:-$results/3_place.odb}
        export UHURU_SDC=$flow_dir/uhuru_sync.sdc
        export UHURU_ENDS=$WORK_HOME/reports/asap7/uhuru_sync/$FLOW_VARIANT/uhuru_endpoints.txt
        SIGNOFF_MODE=func run_tcl "$project_dir/scripts/report_endpoints.tcl" 3_uhuru_endpoints "$@"
        python3 "$project_dir/scripts/slack_by_unit.py" "$UHURU_ENDS" \
            > "$WORK_HOME/reports/asap7/uhuru_sync/$FLOW_VARIANT/uhuru_slack_by_unit.rpt"
        ;;
    all)
        "$0" synth "$@"
        if [ ! -f "$flow_dir/die_area.mk" ]; then
            "$0" size "$@"
        fi
        "$0" floorplan "$@"
        "$0" place "$@"
        "$0" report "$@"
        "$0" check "$@"
        ;;
    *)
        orfs "$stage" "$@"
        ;;
esac
