#!/bin/sh
set -u
cd "$(dirname "$0")/.."

usage() {
    echo "usage: release.sh [--no-pnr] [OUT]" >&2
    exit 2
}

# --no-pnr leaves out place and route, the SDF check and packing for a trial
# of the other items. They are then recorded as skipped, which fails the
# release.
pnr=yes
while [ $# -gt 0 ]; do
    case $1 in
        --no-pnr) pnr=no; shift ;;
        -*)       usage ;;
        *)        break ;;
    esac
done
[ $# -le 1 ] || usage
out=${1:-build/release}
record=$out/record
summary=$record/summary.txt
rm -rf "$record"
mkdir -p "$record"
failed=0

item() {
    name=$1
    verdict=$2
    figure=$3
    [ "$verdict" = pass ] || failed=$((failed + 1))
    printf '%-22s %-5s %s\n' "$name" "$verdict" "$figure" | tee -a "$summary"
}

verdict_of() {
    if [ "$1" -eq 0 ]; then echo pass; else echo FAIL; fi
}

# A seed of its own does not decide the release, so its line is recorded
# without counting, and the place and route line below judges the four.
seed_line() {
    if [ "$2" -eq 0 ]; then verdict=met; else verdict=MISS; fi
    printf '%-22s %-5s %s\n' "$1" "$verdict" "$3" | tee -a "$summary"
}

echo "release of $(git rev-parse --short HEAD 2>/dev/null || echo "an unknown commit")$(git diff --quiet 2>/dev/null || echo ", with local changes")" \
    | tee "$summary"

# SYNTHESIS
status=0
scripts/synth.sh "$out/synth" > "$out/synth.txt" 2>&1 || status=$?
cells=$(awk '$2 ~ /^(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$/ { printf "%s%s %s", sep, $1, $2; sep = ", " }' \
    "$out/synth/utilisation.txt" 2>/dev/null)
[ -n "$cells" ] || status=1
item synthesis "$(verdict_of $status)" "${cells:-no utilisation}"
cp "$out/synth/utilisation.txt" "$record/synth-utilisation.txt" 2>/dev/null

# PLACE AND ROUTE
# Four seeds run side by side, or PNR_JOBS at a time. Seed 1 is the
# committed seed, and the release needs it and one of the other three to
# meet every clock and pass the SDF check.
seeds="1 2 3 4"
jobs=${PNR_JOBS:-4}
if [ "$pnr" = yes ]; then
    running=""
    for seed in $seeds; do
        ( status=0
          scripts/pnr.sh --netlist "$out/synth/tcs_top.json" "$out/pnr" "$seed" > "$out/pnr-$seed.txt" 2>&1 || status=$?
          echo "$status" > "$out/pnr-$seed.status" ) &
        running="$running $!"
        if [ "$(echo $running | wc -w)" -ge "$jobs" ]; then
            wait $running
            running=""
        fi
    done
    wait $running

    passed_seeds=""
    for seed in $seeds; do
        status=$(cat "$out/pnr-$seed.status" 2>/dev/null || echo 1)
        clocks=$(cat "$out"/pnr/*-"$seed"-clocks.txt 2>/dev/null)
        met=$(echo "$clocks" | grep -c "^ok" || true)
        missed=$(echo "$clocks" | grep "^FAIL" | awk '{ printf "%s%s %s of %s MHz", sep, $2, $7, $4; sep = ", " }')
        seed_line "pnr seed $seed" "$status" "$met clocks met${missed:+, missed: $missed}"

        # HOLD AND CROSSINGS FROM THE ROUTED SDF
        sdf_status=1
        sdf=$(ls "$out"/pnr/*-"$seed".sdf 2>/dev/null | head -n 1)
        report=$(ls "$out"/pnr/*-"$seed"-report.json 2>/dev/null | head -n 1)
        if [ ! -f scripts/check_sdf.py ]; then
            echo "scripts/check_sdf.py is missing" > "$out/sdf-$seed.txt"
        elif [ -z "$sdf" ] || [ -z "$report" ]; then
            echo "no routed SDF or report of seed $seed" > "$out/sdf-$seed.txt"
        else
            sdf_status=0
            python3 scripts/check_sdf.py "$sdf" "$report" constraints/crossings.tsv constraints/crossings_min.tsv \
                --paths constraints/crossings_paths.tsv \
                > "$out/sdf-$seed.txt" 2>&1 || sdf_status=$?
        fi
        seed_line "sdf check seed $seed" "$sdf_status" "$(grep -v '^ *$' "$out/sdf-$seed.txt" | tail -n 1)"
        [ "$status" -ne 0 ] || [ "$sdf_status" -ne 0 ] || passed_seeds="$passed_seeds $seed"

        for part in time utilisation clocks crossings; do
            cat "$out"/pnr/*-"$seed"-$part.txt 2>/dev/null
        done > "$record/pnr-seed-$seed.txt"
        head -n 60 "$out/sdf-$seed.txt" > "$record/sdf-seed-$seed.txt"
    done
    others=$(echo "$passed_seeds" | tr ' ' '\n' | grep -c '^[234]$' || true)
    case " $passed_seeds " in
        *" 1 "*) committed=0 ;;
        *)       committed=1 ;;
    esac
    [ "$committed" -eq 0 ] && [ "$others" -ge 1 ] && status=0 || status=1
    item "place and route" "$(verdict_of $status)" "seeds passing clocks and SDF check:${passed_seeds:- none}"

    # PACKING
    status=0
    config=$(ls "$out"/pnr/*-1.config 2>/dev/null | head -n 1)
    if [ -n "$config" ]; then
        ecppack --compress "$config" "$out/tcs_top.bit" > "$out/pack.txt" 2>&1 || status=$?
    else
        status=1
    fi
    [ -s "$out/tcs_top.bit" ] || status=1
    item packing "$(verdict_of $status)" "$(if [ $status -eq 0 ]; then echo "seed 1 bitstream, $(wc -c < "$out/tcs_top.bit") bytes"; else echo "no bitstream of seed 1"; fi)"
else
    item "place and route" SKIP "not run (--no-pnr)"
    item "sdf check" SKIP "not run (--no-pnr)"
    item packing SKIP "not run (--no-pnr)"
fi

# TOP-LEVEL RELEASE SET
status=0
python3 tests/tb/run_tb.py --set release --jobs 4 --build "$out/tb-release" > "$out/tb-release.txt" 2>&1 || status=$?
item "release set" "$(verdict_of $status)" "$(grep '^verilator:' "$out/tb-release/summary_verilator.txt" 2>/dev/null || echo 'no summary')"
cp "$out/tb-release/summary_verilator.txt" "$record/tb-release.txt" 2>/dev/null

# FULL-LENGTH RUN
status=0
python3 tests/release/long_run.py --build "$out/long-run" > "$out/long-run.txt" 2>&1 || status=$?
item "long run" "$(verdict_of $status)" "$(head -n 1 "$out/long-run/summary.txt" 2>/dev/null || echo 'no summary')"
cat "$out/long-run/summary.txt" "$out/long-run/latency_histogram.txt" > "$record/long-run.txt" 2>/dev/null

# LINE COVERAGE
status=0
python3 tests/tb/run_tb.py --set release --jobs 4 --coverage --build "$out/coverage/release" \
    > "$out/coverage-release.txt" 2>&1 || status=$?
python3 tests/release/long_run.py --coverage --build "$out/coverage/long" > "$out/coverage-long.txt" 2>&1 || status=$?
runs=$([ $status -eq 0 ] && echo "every coverage run passed" || echo "a coverage run failed")
status=0
python3 tests/release/coverage_report.py "$out/coverage/release/verilator" "$out/coverage/long/run/verilator" \
    --out "$out/coverage" > "$out/coverage.txt" 2>&1 || status=$?
item coverage "$(verdict_of $status)" "$(grep '^coverage:' "$out/coverage.txt" || echo 'no figure'), $runs"
cp "$out/coverage.txt" "$record/coverage.txt"

# NETLIST SMOKE TEST
status=0
python3 tests/release/check_primitives.py --build "$out/primitives" > "$out/primitives.txt" 2>&1 || status=$?
item "primitive models" "$(verdict_of $status)" "$(tail -n 1 "$out/primitives.txt")"
status=0
python3 tests/release/netlist_smoke.py --json "$out/synth/tcs_top.json" --build "$out/netlist" \
    > "$out/netlist.txt" 2>&1 || status=$?
item "netlist smoke" "$(verdict_of $status)" "$(grep -E '^netlist_typical' "$out/netlist.txt" | tr -s ' ' || echo 'no result'), $(grep -E '^verilator:' "$out/netlist.txt"), $(grep 'netlist build and run' "$out/netlist.txt")"
cat "$out/primitives.txt" "$out/netlist/cells.txt" > "$record/netlist-smoke.txt" 2>/dev/null
grep -E '^(run |netlist_|verilator:|netlist build)' "$out/netlist.txt" >> "$record/netlist-smoke.txt"

# FOUR-STATE RUN
status=0
python3 tests/release/four_state.py --build "$out/four-state" > "$out/four-state.txt" 2>&1 || status=$?
item "four-state" "$(verdict_of $status)" "$(head -n 1 "$out/four-state/summary.txt" 2>/dev/null || echo 'no summary')"
cp "$out/four-state.txt" "$record/four-state.txt"

echo "release: $failed items failed or skipped" | tee -a "$summary"
[ "$failed" -eq 0 ]
