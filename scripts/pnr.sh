#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

usage() {
    echo 'usage: pnr.sh [--explore] [--place-only] [--placer heap|static] [--router router1|router2] [--threads N]' >&2
    echo '              [--floorplan FILE|none] [--bind-references] [--netlist FILE] [--lpf FILE]' >&2
    echo '              [--clocks "NAME=MHZ ..."] [OUT [SEED]]' >&2
    exit 2
}

# A release run gives nextpnr no --timing-allow-fail, so a missed clock stops
# it with an error, and the run is recorded as failed with the figures of its
# log. An exploration run keeps allow-fail to measure failing runs, ends with
# a zero status even when a clock or a crossing misses, but never when a check
# cannot run, and its figures are never release figures.
explore=no
place_only=no

# The static placer led to quicker routing and a faster clk120 than HeAP on
# the design at 59 % of the LUTs, but never legalised one at 94 %, where HeAP
# still places.
placer=static
router=router1
threads=1
floorplan=scripts/floorplan.py
bind_references=no
netlist=""
lpf=constraints/tcs.lpf
clocks="clk120=120 clk80=80 sclk_left=120 sclk_right=120 clk_host=125 rgmii_rx_clk=125 clk_bx=40"
while [ $# -gt 0 ]; do
    case $1 in
        --explore)    explore=yes; shift ;;
        --place-only) place_only=yes; shift ;;
        --placer)     [ $# -ge 2 ] || usage; placer=$2; shift 2 ;;
        --router)     [ $# -ge 2 ] || usage; router=$2; shift 2 ;;
        --threads)    [ $# -ge 2 ] || usage; threads=$2; shift 2 ;;
        --floorplan)  [ $# -ge 2 ] || usage; floorplan=$2; shift 2 ;;
        --bind-references) bind_references=yes; shift ;;
        --netlist)    [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
        --lpf)        [ $# -ge 2 ] || usage; lpf=$2; shift 2 ;;
        --clocks)     [ $# -ge 2 ] || usage; clocks=$2; shift 2 ;;
        -*)           usage ;;
        *)            break ;;
    esac
done
[ $# -le 2 ] || usage
case $placer in heap|static) ;; *) usage ;; esac
case $router in router1|router2) ;; *) usage ;; esac
case $threads in ''|*[!0-9]*) usage ;; esac
[ "$place_only" = no ] || [ "$bind_references" = no ] || usage
[ "$floorplan" = none ] || [ -f "$floorplan" ] || { echo "FAIL pnr: floorplan $floorplan missing"; exit 1; }
if [ "$bind_references" = yes ]; then
    for file in scripts/reference_routes.py constraints/reference_routes.txt; do
        [ -f "$file" ] || { echo "FAIL pnr: $file missing"; exit 1; }
    done
fi
for tool in yosys nextpnr-ecp5 ecppack jq convert python3; do
    command -v $tool > /dev/null || { echo "FAIL pnr: missing tool $tool"; exit 1; }
done
out=${1:-build/pnr}
seed=${2:-1}
run=$out/$placer-$seed
mkdir -p "$out"
rm -f "$run"-* "$run.log" "$run.config" "$run.bit" "$run.sdf"

# A placement-only run checks no crossings, so it is never a release run.
[ "$place_only" = no ] || explore=yes
mode="release"
[ "$explore" = no ] || mode="exploratory, not for release figures"
[ "$place_only" = no ] || mode="$mode, placement only (clock figures are the placer's estimates)"
[ "$bind_references" = no ] || mode="$mode, reference routes bound"
echo "$mode" > "$run-mode.txt"

# SYNTHESIS AND PACKING
if [ -z "$netlist" ]; then
    scripts/stage.sh "synth-$(echo "$out" | tr / _)" rtl constraints/tcs.lpf scripts/synth.sh -- scripts/synth.sh "$out"
    netlist=$out/tcs_top.json
fi
[ -f "$netlist" ] || { echo "FAIL pnr: netlist $netlist missing"; exit 1; }

# PLACE AND ROUTE
set -- --85k --package CABGA381 --speed 8 --json "$netlist" --lpf "$lpf" \
    --placer "$placer" --seed "$seed" --threads "$threads" \
    --report "$run-report.json" --detailed-timing-report --log "$run.log" -q
[ "$explore" = no ] || set -- "$@" --timing-allow-fail
[ "$floorplan" = none ] || set -- "$@" --pre-place "$floorplan"
if [ "$place_only" = yes ]; then
    set -- "$@" --no-route --write "$run-placed.json"
else
    set -- "$@" --router "$router" --sdf "$run.sdf" --write "$run-routed.json" \
        --textcfg "$run.config" --post-route scripts/placement_dump.py
    [ "$bind_references" = no ] || set -- "$@" --pre-route scripts/reference_routes.py
fi
start=$(date +%s)
nextpnr_status=0
FLOORPLAN_LPF=$lpf FLOORPLAN_LISTING=$run-regions.tsv PLACEMENT_DUMP=$run-cells.tsv \
    nextpnr-ecp5 "$@" > "$run-console.txt" 2>&1 || nextpnr_status=$?
echo "nextpnr wall time $(( $(date +%s) - start )) s, exit status $nextpnr_status" > "$run-time.txt"
grep -E "^Info: (HeAP Placer Time|SA placement time|Router[12] time)" "$run.log" >> "$run-time.txt" || true
grep -E "^(floorplan|reference routes):" "$run-console.txt" > "$run-floorplan.txt" || true

# nextpnr 0.11.1 ends a placement-only run with a zero status even when its
# post-placement validity check fails, so any error in the log counts.
if [ "$nextpnr_status" -eq 0 ] && grep -q "^ERROR:" "$run.log"; then
    nextpnr_status=1
fi
if [ "$nextpnr_status" -ne 0 ]; then
    grep -hE "^(ERROR|Traceback|RuntimeError)|Error" "$run-console.txt" "$run.log" | head -20 >> "$run-time.txt" || true
fi

# UTILISATION
grep -E "^Info: +(Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs):" "$run.log" \
    > "$run-utilisation.txt" || echo "FAIL no utilisation in the log" >> "$run-utilisation.txt"
if [ -f "$run-report.json" ]; then
    jq -r '.utilization as $table
        | ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA", "TRELLIS_IO"][]
        | . as $name
        | ($table[$name] // error("no \($name) in the utilisation section"))
        | "\($name) \(.used) of \(.available), \(100 * .used / .available | floor) %"' \
        "$run-report.json" >> "$run-utilisation.txt"
else
    echo "FAIL no report, so no utilisation by cell type" >> "$run-utilisation.txt"
fi

# CLOCKS
# Read from the log rather than the report, because a release run that
# misses a clock stops before it writes a report. The last figure of each
# clock is the routed one, or the placer's estimate in a placement-only run.
# nextpnr gives a clock that lost its constraint a default target of 12 MHz,
# so every target is also held against the clock plan.
grep "Max frequency for clock" "$run.log" |
    awk -v plan="$clocks" '
        BEGIN {
            count = split(plan, items, " ")
            for (item = 1; item <= count; item++) {
                split(items[item], pair, "=")
                planned[pair[1]] = pair[2]
            }
        }
        !match($0, /^(Info|Warning|ERROR): Max frequency for clock +\047[^\047]+\047: [0-9.]+ MHz \((PASS|FAIL) at [0-9.]+ MHz\)$/) {
            print "FAIL unparsed clock line: " $0
            next
        }
        {
            split($0, quoted, "\047")
            name = quoted[2]
            split(quoted[3], words, " ")
            achieved[name] = words[2]
            target[name] = words[6]
            if (!(name in order)) order[name] = ++clocks
            names[order[name]] = name
        }
        END {
            if (clocks == 0) print "FAIL no clocks in the log"
            for (position = 1; position <= clocks; position++) {
                full = names[position]
                name = full
                sub(/^\$glbnet\$/, "", name)
                sub(/\$TRELLIS_IO_IN$/, "", name)
                seen[name] = 1
                verdict = achieved[full] + 0 >= target[full] + 0 ? "ok  " : "FAIL"
                note = ""
                if (name in planned && target[full] < 0.999 * planned[name]) {
                    verdict = "FAIL"
                    note = sprintf(", below the planned %s MHz", planned[name])
                }
                printf "%s %-40s target %7.2f MHz, achieved %7.2f MHz%s\n", verdict, full, target[full], achieved[full], note
            }
            for (name in planned)
                if (!(name in seen)) print "FAIL " name " is not in the log"
        }' > "$run-clocks.txt"
missed=$(grep -c "^FAIL" "$run-clocks.txt" || true)
unchecked=$(grep -c -e "not in the log" -e "below the planned" -e "unparsed clock" -e "no clocks" \
    "$run-clocks.txt" || true)

# CRITICAL PATHS AND CROSSINGS
# Delay, logic steps (every carry cell counts as one) and end cells of the
# worst path of every clock and clock pair.
crossing_status=0
if [ "$place_only" = yes ]; then
    # nextpnr writes no paths into the report of an unrouted design, so only
    # the placer's estimate of each clock pair is kept, and the crossings are
    # left unchecked.
    echo "crossings unchecked: placement only, the placer's estimates follow" > "$run-crossings.txt"
    grep "^Info: Max delay" "$run.log" >> "$run-crossings.txt" || echo "FAIL no clock pairs in the log" >> "$run-crossings.txt"
    ! grep -q "^FAIL" "$run-crossings.txt" || crossing_status=2
elif [ -f "$run-report.json" ]; then
    jq -r '.critical_paths[]
        | [.from, .to, (.path | map(.delay) | add * 1000 | round / 1000),
           (.path | map(select(.type == "logic")) | length), .path[0].from.cell, .path[-1].to.cell]
        | @tsv' "$run-report.json" > "$run-paths.tsv"
    python3 scripts/check_crossings.py "$run-report.json" constraints/crossings.tsv \
        > "$run-crossings.txt" || crossing_status=$?
else
    echo "FAIL no report, so the crossings are unchecked" > "$run-crossings.txt"
    crossing_status=2
fi

# HOLD AND EVERY CROSSING PATH
# The routed SDF gives every register-to-register path, so hold inside each
# clock, every path of each clock pair and the named captures of the path
# table are checked there.
sdf_status=0
if [ "$place_only" = yes ]; then
    echo "hold and crossing paths unchecked: placement only" > "$run-sdf.txt"
elif [ -f "$run.sdf" ] && [ -f "$run-report.json" ]; then
    python3 scripts/check_sdf.py "$run.sdf" "$run-report.json" constraints/crossings.tsv \
        constraints/crossings_min.tsv --paths constraints/crossings_paths.tsv --setup-list 40 \
        > "$run-sdf.txt" || sdf_status=$?
else
    echo "FAIL no routed SDF or no report, so hold and the crossing paths are unchecked" > "$run-sdf.txt"
    sdf_status=2
fi

# FLOORPLAN REGIONS
# Every constrained cell must have been placed inside its own box.
# A placement-only run never reaches the post-route hook, so its cells are
# taken from the placed netlist instead.
if [ "$place_only" = yes ] && [ -f "$run-placed.json" ]; then
    python3 scripts/placement_dump.py "$run-placed.json" "$run-cells.tsv" > /dev/null
fi
region_status=0
if [ "$floorplan" = none ]; then
    echo "no floorplan" > "$run-regions.txt"
else
    if [ -f "$run-regions.tsv" ] && [ -f "$run-cells.tsv" ]; then
        awk -F '\t' '
            FNR == NR { x[$1] = $3; y[$1] = $4; next }
            {
                box[$1] = sprintf("X%s..%s Y%s..%s", $2, $4, $3, $5)
                total[$1]++
                if (!($6 in x)) print "FAIL " $6 " is not placed"
                else if (x[$6] < $2 || x[$6] > $4 || y[$6] < $3 || y[$6] > $5)
                    print "FAIL " $6 " at X" x[$6] "/Y" y[$6] " is outside " $1
                else inside[$1]++
            }
            END {
                for (region in total)
                    printf "%s region %s %s: %d of %d cells inside\n",
                        inside[region] == total[region] ? "ok  " : "FAIL", region, box[region], inside[region], total[region]
            }' "$run-cells.tsv" "$run-regions.tsv" | sort -k 3 > "$run-regions.txt"
        [ -s "$run-regions.txt" ] || echo "FAIL the floorplan listed no cells" > "$run-regions.txt"
    else
        echo "FAIL no region listing or no placement dump" > "$run-regions.txt"
    fi
    ! grep -q "^FAIL" "$run-regions.txt" || region_status=1
fi

# BITSTREAM
if [ "$place_only" = no ] && [ -f "$run.config" ]; then
    ecppack --compress "$run.config" "$run.bit"
fi

# PLACEMENT PICTURE
picture_status=0
if [ -f "$run-cells.tsv" ]; then
    title="$placer seed $seed"
    [ "$explore" = no ] || title="$title, exploratory"
    python3 scripts/placement_png.py "$run-cells.tsv" "$run-placement.png" --title "$title" \
        > "$run-picture.txt" || picture_status=1
else
    echo "FAIL no placement dump" > "$run-picture.txt"
    picture_status=1
fi

# RESULT
cat "$run-mode.txt" "$run-time.txt" "$run-floorplan.txt" "$run-regions.txt" "$run-utilisation.txt" \
    "$run-clocks.txt" "$run-crossings.txt" "$run-picture.txt" > "$run-result.txt"
grep -E "^(FAIL|ok  |window|read|delays|endpoints|[0-9]+ clocks)" "$run-sdf.txt" >> "$run-result.txt" || true
reasons=""
fault() {
    reasons="${reasons:+$reasons, }$1"
}
[ "$nextpnr_status" -eq 0 ] || fault "nextpnr exited with status $nextpnr_status"
[ "$crossing_status" -le 1 ] || fault "the crossing check could not run"
[ "$sdf_status" -le 1 ] || fault "the hold and crossing-path check could not run"
[ "$unchecked" -eq 0 ] || fault "$unchecked clocks have no valid constraint or result"
[ "$region_status" -eq 0 ] || fault "a floorplan region does not hold its cells"
[ "$picture_status" -eq 0 ] || fault "no placement picture"
if [ "$explore" = no ]; then
    [ "$missed" -eq 0 ] || fault "$missed clock checks failed"
    [ "$crossing_status" -ne 1 ] || fault "a crossing is over its bound or not in the table"
    [ "$sdf_status" -ne 1 ] || fault "hold or a crossing path fails in the routed SDF"
fi
if [ -n "$reasons" ]; then
    echo "FAIL pnr $placer seed $seed ($mode): $reasons" >> "$run-result.txt"
    cat "$run-result.txt"
    exit 1
fi
echo "pnr $placer seed $seed ($mode): $missed clocks missed, crossing check status $crossing_status, SDF check status $sdf_status" >> "$run-result.txt"
cat "$run-result.txt"
