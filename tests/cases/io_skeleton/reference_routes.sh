#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
[ $# -eq 1 ] || { echo "usage: reference_routes.sh BUILD_DIR" >&2; exit 2; }
out=$1
skeleton=tests/cases/io_skeleton
lpf=constraints/tcs.lpf
routes=constraints/reference_routes.txt
failed=0
start=$(date +%s)
mkdir -p "$out"

miss() {
    echo "FAIL $*"
    failed=1
}

delays() {
    grep -E "^switch to lower-(left|right) CLKI: " "$1" | sed 's/^switch to //'
}

same_list() {
    tail -n +2 "$1" > "$out/list-a.txt"
    tail -n +2 "$2" > "$out/list-b.txt"
    cmp -s "$out/list-a.txt" "$out/list-b.txt"
}

# EXTRACTED RUN
# Seed 1 with the switch fixed and its routes free. The list extracted from
# it must match the committed one below its generated line.
extracted=no
if [ ! -f "$routes" ]; then
    miss "extracted run: no $routes"
elif ! $skeleton/build.sh "$out/extract" "$lpf" 1 reference_switch > "$out/extract.txt" 2>&1; then
    miss "extracted run: the skeleton build failed, see $out/extract.txt"
elif ! python3 $skeleton/switch_routes.py "$out/extract/io_skeleton.sdf" > "$out/extract-switch.txt"; then
    miss "extracted run: $(tail -n 1 "$out/extract-switch.txt")"
elif ! python3 scripts/reference_routes_extract.py "$out/extract/io_skeleton-routed.json" --seed 1 \
        --output "$out/extract-routes.txt" > "$out/extract-routes.log" 2>&1; then
    miss "extracted run: $(tail -n 1 "$out/extract-routes.log")"
else
    if [ "$(delays "$out/extract-switch.txt" | wc -l)" -ne 2 ]; then
        miss "extracted run: no CLKI delays in $out/extract-switch.txt"
    elif ! same_list "$routes" "$out/extract-routes.txt"; then
        miss "extracted run: the routes extracted again differ from $routes"
    else
        extracted=yes
        echo "ok   extracted run seed 1: $(delays "$out/extract-switch.txt" | paste -sd ' ' | sed 's/ lower-right/, lower-right/'), list matches $routes"
    fi
fi

# BOUND RUNS
for seed in 1 2 3 4; do
    run=$out/bound-$seed
    if ! $skeleton/build.sh "$run" "$lpf" "$seed" reference_switch "$routes" > "$run.txt" 2>&1; then
        miss "bound seed $seed: the skeleton build failed, see $run.txt"
        continue
    fi
    python3 $skeleton/switch_routes.py "$run/io_skeleton.sdf" > "$run-switch.txt"
    switch_status=$?
    python3 $skeleton/reference_routes_kept.py "$routes" "$run/io_skeleton-routed.json" > "$run-kept.txt"
    kept_status=$?
    bound=$(grep "^reference routes: " "$run.txt" | sed 's/.*CLKI, \([0-9]*\) pips.*/\1/' | paste -sd +)
    summary="$(delays "$run-switch.txt" | paste -sd ' ' | sed 's/ lower-right/, lower-right/'), $bound pips bound"
    [ "$switch_status" -eq 0 ] || miss "bound seed $seed: $(tail -n 1 "$run-switch.txt")"
    [ "$kept_status" -eq 0 ] || miss "bound seed $seed: $(tail -n 1 "$run-kept.txt")"
    if [ "$extracted" = no ]; then
        miss "bound seed $seed: no extracted run to compare with"
    elif [ "$(delays "$run-switch.txt")" != "$(delays "$out/extract-switch.txt")" ]; then
        miss "bound seed $seed: $summary, not those of the extracted run"
    fi
    [ "$switch_status" -ne 0 ] || [ "$kept_status" -ne 0 ] || [ "$extracted" = no ] ||
        echo "ok   bound seed $seed: $summary, $(tail -n 1 "$run-switch.txt" | sed 's/^ok *switch [^:]*: //'), $(tail -n 1 "$run-kept.txt" | sed 's/^ok *//')"
done

# PLANTED FAULTS
# Each must stop nextpnr in the pre-route script with its own message.
stops() {
    name=$1 parts=$2 list=$3 message=$4
    run=$out/fault-$name
    if $skeleton/build.sh "$run" "$lpf" 1 "$parts" "$list" > "$run.txt" 2>&1; then
        miss "fault $name: the build passed"
    elif ! grep -F -q "reference routes: $message" "$run.txt"; then
        miss "fault $name: the build failed without the message '$message', see $run.txt"
    else
        echo "ok   fault $name: nextpnr stopped, $(grep -F "reference routes: $message" "$run.txt" | head -n 1 | sed 's/^.*reference routes: //')"
    fi
}

# The pip on line 8 is the fifth of the lower-left chain, and no H06 wire
# has an index above 3.
awk 'NR == 8 { sub(/03$/, "07") } 1' "$routes" > "$out/renamed.txt"
stops renamed-pip reference_switch "$out/renamed.txt" "to left_pll.pll CLKI: pip $(sed -n 8p "$out/renamed.txt") does not leave"
awk 'NR != 8' "$routes" > "$out/skipped.txt"
stops skipped-pip reference_switch "$out/skipped.txt" "to left_pll.pll CLKI: pip $(sed -n 8p "$out/skipped.txt") does not leave"
sed '$d' "$routes" > "$out/short.txt"
stops short-chain reference_switch "$out/short.txt" "to right_pll.pll CLKI: the chain ends at"
awk '/^sink right_pll/ { exit } 1' "$routes" > "$out/one-sink.txt"
stops one-sink reference_switch "$out/one-sink.txt" "$out/one-sink.txt lists the sinks left_pll.pll CLKI, not"
stops switch-unfixed "" "$routes" "switch left_pll.clk_reference_LUT4_Z is on"

# A routing that the router chose itself is not locked, and changed delays
# or a changed list must be told apart.
if [ -f "$out/extract/io_skeleton-routed.json" ]; then
    python3 $skeleton/reference_routes_kept.py "$routes" "$out/extract/io_skeleton-routed.json" > "$out/fault-kept.txt"
    case $? in
        1) echo "ok   fault unlocked routing: $(tail -n 1 "$out/fault-kept.txt")" ;;
        *) miss "fault unlocked routing: the kept-pip check did not fail, see $out/fault-kept.txt" ;;
    esac
else
    miss "fault unlocked routing: no extracted run"
fi
if [ "$extracted" = yes ]; then
    awk '/^switch to lower-left CLKI: / { sub(/ ns$/, "1 ns") } 1' "$out/extract-switch.txt" > "$out/fault-delays.txt"
    if [ "$(delays "$out/fault-delays.txt")" != "$(delays "$out/extract-switch.txt")" ]; then
        echo "ok   fault changed delay: the comparison tells $(delays "$out/fault-delays.txt" | head -n 1) apart"
    else
        miss "fault changed delay: the comparison missed it"
    fi
    if same_list "$out/skipped.txt" "$routes"; then
        miss "fault changed list: the comparison missed it"
    else
        echo "ok   fault changed list: the list with a skipped pip differs from $routes"
    fi
else
    miss "fault changed delay and list: no extracted run"
fi

echo "reference routes: $(( $(date +%s) - start )) s"
exit $failed
