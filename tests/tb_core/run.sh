#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
ROOT=$PWD
HERE=$ROOT/tests/tb_core
export TMPDIR=/tmp

SIMULATORS="verilator icarus"
BUILD=$ROOT/build/tbcore
REPLACEMENTS=()
SELECTED=()
TIMEOUT=${TB_TIMEOUT:-60}
SWEEP=0

while [ $# -gt 0 ]; do
    case $1 in
        --simulator)
            case ${2:-} in
                verilator|icarus) SIMULATORS=$2 ;;
                both) SIMULATORS="verilator icarus" ;;
                *) echo "FAIL run.sh: unknown simulator '${2:-}'"; exit 2 ;;
            esac
            shift 2 ;;
        --replace) REPLACEMENTS+=("$(realpath "$2")"); shift 2 ;;
        --build) BUILD=$(realpath -m "$2"); shift 2 ;;
        --reset-sweep) SWEEP=1; shift ;;
        -*) echo "usage: run.sh [--simulator verilator|icarus|both] [--replace FILE]... [--build DIR] [--reset-sweep] [CASE]..."
            exit 2 ;;
        *) SELECTED+=("$1"); shift ;;
    esac
done

for tool in verilator iverilog vvp python3 make timeout; do
    command -v $tool > /dev/null || { echo "FAIL run.sh: missing tool $tool"; exit 1; }
done
mkdir -p "$BUILD"

# CASES
declare -A CASE_FILE
for file in tests/cases/stimulus/*.case; do
    CASE_FILE[$(basename "$file" .case)]=$file
done
CASE_FILE[hand_event]=tests/cases/model/hand_event.case

# A variant plays a case with testbench settings of its own and is compared
# with the case's expected file.
declare -A BASE SETTINGS
[ -f "$HERE/variants.txt" ] || { echo "FAIL run.sh: variants.txt missing"; exit 1; }
while read -r name base settings; do
    case $name in ''|'#'*) continue ;; esac
    [ -n "${CASE_FILE[$base]:-}" ] && [ -n "$settings" ] \
        || { echo "FAIL run.sh: variant $name needs a case and settings"; exit 1; }
    [ -z "${CASE_FILE[$name]:-}" ] || { echo "FAIL run.sh: variant $name repeats a name"; exit 1; }
    CASE_FILE[$name]=${CASE_FILE[$base]}
    BASE[$name]=$base
    SETTINGS[$name]=$settings
done < "$HERE/variants.txt"

# RESET SWEEP
# Single-domain resets of typical over the event phase, outside CI
if [ $SWEEP -eq 1 ]; then
    add_variant() {
        CASE_FILE[$1]=${CASE_FILE[typical]}
        BASE[$1]=typical
        SETTINGS[$1]=$2
    }
    for phase in $(seq 0 3 51); do
        for length in 2 3 12 37 100; do
            add_variant "$(printf 'sweep80_%02d_%03d' "$phase" "$length")" \
                "+reset_domain=80 +reset_event=7 +reset_phase=$phase +reset_length80=$length"
        done
    done
    for phase in $(seq 25 3 52); do
        for shift in 0 12 30 45; do
            add_variant "$(printf 'sweep120_%02d_%02d' "$phase" "$shift")" \
                "+reset_domain=120 +reset_event=7 +reset_phase=$phase +reset_events=4 +release_shift=$shift"
        done
    done
fi
[ ${#SELECTED[@]} -gt 0 ] || SELECTED=($(printf '%s\n' "${!CASE_FILE[@]}" | LC_ALL=C sort))
for name in "${SELECTED[@]}"; do
    [ -n "${CASE_FILE[$name]:-}" ] || { echo "FAIL run.sh: no case named $name"; exit 2; }
done

# EXPECTED FILES
make -s -C model BUILD="$BUILD/model" hand cases > "$BUILD/model.log" 2>&1 \
    || { cat "$BUILD/model.log"; echo "FAIL run.sh: reference model run failed"; exit 1; }
expected_file() {
    local base=${BASE[$1]:-$1}
    if [ "$base" = hand_event ]; then echo "$BUILD/model/hand/verilator.exp"; else echo "$BUILD/model/expected/$base.exp"; fi
}

# SOURCES
SOURCES=(rtl/core/cell_unpack.v rtl/core/merge_network.v rtl/core/merge_bank.v rtl/core/merge_counters.v
         rtl/core/insert_bank.v rtl/core/burst_lane.v rtl/core/insert_list_copy.v
         rtl/common/crc16_word.v rtl/clock/window_timer.v $(ls rtl/format/*.v))
for replacement in "${REPLACEMENTS[@]}"; do
    matched=0
    for index in "${!SOURCES[@]}"; do
        if [ "$(basename "${SOURCES[$index]}")" = "$(basename "$replacement")" ]; then
            SOURCES[$index]=$replacement
            matched=1
        fi
    done
    [ $matched -eq 1 ] || { echo "FAIL run.sh: $replacement replaces no source"; exit 2; }
    echo "replaced: $replacement"
done

# BUILDS
for simulator in $SIMULATORS; do
    case $simulator in
        verilator)
            verilator --binary --timing --no-sched-zero-delay --build-jobs 2 -Wall --top-module tb_core \
                -Mdir "$BUILD/verilator" "$HERE/tb_core.vlt" "$HERE/tb_core.sv" "${SOURCES[@]}" \
                > "$BUILD/verilator.log" 2>&1 \
                || { tail -30 "$BUILD/verilator.log"; echo "FAIL run.sh: Verilator build failed"; exit 1; } ;;
        icarus)
            iverilog -g2012 -Wall -Wno-timescale -s tb_core -o "$BUILD/tb_core.vvp" \
                "$HERE/tb_core.sv" "${SOURCES[@]}" > "$BUILD/icarus.log" 2>&1 \
                || { cat "$BUILD/icarus.log"; echo "FAIL run.sh: Icarus build failed"; exit 1; } ;;
    esac
done

# RUNS
# Two cases run at a time. Each run leaves NAME.SIMULATOR.{act,log,result,seconds}.
run_case() {
    local name=$1 case_file=$2 expected=$3
    local settings=($4)
    local stimulus=$BUILD/stimulus/$name
    python3 "$HERE/stimulus.py" "$case_file" "$stimulus" > "$BUILD/runs/$name.stimulus.log" 2>&1 \
        || { for simulator in $SIMULATORS; do
                 echo "FAIL: $(cat "$BUILD/runs/$name.stimulus.log")" > "$BUILD/runs/$name.$simulator.result"
                 echo 0 > "$BUILD/runs/$name.$simulator.seconds"
             done; return 0; }
    for simulator in $SIMULATORS; do
        local prefix=$BUILD/runs/$name.$simulator
        local command
        case $simulator in
            verilator) command=("$BUILD/verilator/Vtb_core") ;;
            icarus) command=(vvp -n "$BUILD/tb_core.vvp") ;;
        esac
        rm -f "$prefix.act"
        local begin=$(date +%s.%N) status=0
        timeout "$TIMEOUT" "${command[@]}" +stimulus="$stimulus" +actual="$prefix.act" "${settings[@]}" \
            > "$prefix.log" 2>&1 || status=$?
        awk -v begin="$begin" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f\n", end - begin }' > "$prefix.seconds"
        if [ $status -eq 124 ]; then
            echo "FAIL: time-out after $TIMEOUT s" > "$prefix.result"
        elif [ $status -ne 0 ]; then
            echo "FAIL: simulator exit status $status" > "$prefix.result"
        else
            python3 "$HERE/compare.py" "$expected" "$prefix.act" > "$prefix.compare" 2>&1 || true
            head -1 "$prefix.compare" > "$prefix.result"
        fi
    done
}
export -f run_case
export BUILD HERE SIMULATORS TIMEOUT

rm -rf "$BUILD/runs"
mkdir -p "$BUILD/runs"
for name in "${SELECTED[@]}"; do
    printf '%s\0%s\0%s\0%s\0' "$name" "${CASE_FILE[$name]}" "$(expected_file "$name")" "${SETTINGS[$name]:-}"
done | xargs -0 -n 4 -P 2 bash -c 'run_case "$@"' run_case

# RESULTS
passed=0
failed=0
declare -A RESULT
for name in "${SELECTED[@]}"; do
    message=PASS
    for simulator in $SIMULATORS; do
        result=$(cat "$BUILD/runs/$name.$simulator.result" 2>/dev/null || echo "FAIL: no result")
        if [ "$result" != PASS ] && [ "$message" = PASS ]; then
            message="FAIL $name: [$simulator] ${result#FAIL: }"
        fi
    done
    RESULT[$name]=$message
done

# Unknown values are collected over every Icarus run into one check of their own.
if [[ " $SIMULATORS " == *" icarus "* ]]; then
    runs=0
    flagged=0
    first=
    missing=
    for name in "${SELECTED[@]}"; do
        act=$BUILD/runs/$name.icarus.act
        runs=$((runs + 1))
        grep -qs '^done' "$act" || missing="$missing $name"
        if grep -qs '^unknown' "$act"; then
            flagged=$((flagged + 1))
            [ -n "$first" ] || first="$name, $(grep -m1 '^unknown' "$act" | cut -d' ' -f2-)"
        fi
    done
    SELECTED+=(unknown_after_reset)
    if [ -n "$first" ]; then
        RESULT[unknown_after_reset]="FAIL unknown_after_reset: in $flagged of $runs Icarus runs, first in $first"
    elif [ -n "$missing" ]; then
        RESULT[unknown_after_reset]="FAIL unknown_after_reset: Icarus runs unfinished:$missing"
    else
        RESULT[unknown_after_reset]=PASS
    fi
fi

for name in "${SELECTED[@]}"; do
    if [ "${RESULT[$name]}" = PASS ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "${RESULT[$name]}"
        failed=$((failed + 1))
    fi
done

# RUN TIMES
{
    printf '%-24s' case
    for simulator in $SIMULATORS; do printf '%12s' "$simulator s"; done
    echo
    for name in "${SELECTED[@]}"; do
        [ "$name" != unknown_after_reset ] || continue
        printf '%-24s' "$name"
        for simulator in $SIMULATORS; do printf '%12s' "$(cat "$BUILD/runs/$name.$simulator.seconds")"; done
        echo
    done
} | tee "$BUILD/times.txt"

# KNOWN MISSES
# Each line names a case, the simulator it fails under (icarus, verilator or
# both) and the reason. A listed case that passes under that simulator fails
# the run as much as an unlisted failure. A reason that starts with
# "formatter:" also needs the case's bank lists to match the model, so a
# fault ahead of the formatter is still caught while the formatter's own
# misses are listed.
status=0
[ -f "$HERE/known_misses.txt" ] || { echo "FAIL run.sh: known_misses.txt missing"; exit 1; }
declare -A REASON MISSED_UNDER
while read -r name simulator reason; do
    case $name in ''|'#'*) continue ;; esac
    case $simulator in
        icarus|verilator|both) ;;
        *) echo "known_misses.txt gives no simulator for $name"; status=1; continue ;;
    esac
    [ -n "$reason" ] || { echo "known_misses.txt gives no reason for $name"; status=1; }
    [ -n "${CASE_FILE[$name]:-}" ] || [ "$name" = unknown_after_reset ] \
        || { echo "known_misses.txt names no case: $name"; status=1; }
    REASON[$name]=$reason
    MISSED_UNDER[$name]=$simulator
done < "$HERE/known_misses.txt"

listed() {          # case, simulator
    [ "${MISSED_UNDER[$1]:-}" = both ] || [ "${MISSED_UNDER[$1]:-}" = "$2" ]
}

for name in "${SELECTED[@]}"; do
    for simulator in $SIMULATORS; do
        if [ "$name" = unknown_after_reset ]; then
            [ $simulator = icarus ] || continue
            [ "${RESULT[$name]}" = PASS ] && result=PASS || result=FAIL
        else
            result=$(cat "$BUILD/runs/$name.$simulator.result" 2>/dev/null || echo "FAIL: no result")
        fi
        if [ "$result" != PASS ] && ! listed "$name" $simulator; then
            echo "unexpected failure: $name [$simulator]"
            status=1
        elif [ "$result" = PASS ] && listed "$name" $simulator; then
            echo "listed miss now passes: $name [$simulator]"
            status=1
        elif [[ "${REASON[$name]:-}" == formatter:* ]] && [ "$name" != unknown_after_reset ] \
                && grep -qs 'bank lists\? differ' "$BUILD/runs/$name.$simulator.result"; then
            echo "listed miss fails ahead of the formatter: $name [$simulator] $(cut -d' ' -f2- "$BUILD/runs/$name.$simulator.result")"
            status=1
        fi
    done
done

echo "$passed passed, $failed failed"
exit $status
