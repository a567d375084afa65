#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

usage() {
    echo 'usage: pnr.sh [--placer heap|static] [--explore] [--netlist FILE] [--lpf FILE] [--clocks "NAME=MHZ ..."] [OUT [SEED]]' >&2
    exit 2
}

# An exploration run ends with a zero status even when a clock or a
# crossing misses, to measure them, but never when a check cannot run. A
# release run never takes --explore.
explore=no

# The static placer led to quicker routing and a faster clk120 than HeAP on
# the design at 59 % of the LUTs, but never legalised one at 94 %, where HeAP
# still places.
placer=static
netlist=""
lpf=constraints/tcs.lpf
clocks="clk120=120 clk80=80 sclk_left=120 sclk_right=120 clk_host=125 rgmii_rx_clk=125 clk_bx=40"
while [ $# -gt 0 ]; do
    case $1 in
        --placer)  [ $# -ge 2 ] || usage; placer=$2; shift 2 ;;
        --explore) explore=yes; shift ;;
        --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
        --lpf)     [ $# -ge 2 ] || usage; lpf=$2; shift 2 ;;
        --clocks)  [ $# -ge 2 ] || usage; clocks=$2; shift 2 ;;
        -*)        usage ;;
        *)         break ;;
    esac
done
[ $# -le 2 ] || usage
case $placer in heap|static) ;; *) usage ;; esac
for tool in yosys nextpnr-ecp5 ecppack jq rsvg-convert convert python3; do
    command -v $tool > /dev/null || { echo "FAIL pnr: missing tool $tool"; exit 1; }
done
out=${1:-build/pnr}
seed=${2:-1}
run=$out/$placer-$seed
mkdir -p "$out"

# SYNTHESIS AND PACKING
if [ -z "$netlist" ]; then
    scripts/stage.sh "synth-$(echo "$out" | tr / _)" rtl constraints/tcs.lpf scripts/synth.sh -- scripts/synth.sh "$out"
    netlist=$out/tcs_top.json
fi
[ -f "$netlist" ] || { echo "FAIL pnr: netlist $netlist missing"; exit 1; }

# PLACE AND ROUTE
# Timing misses are judged below from the report, so that a failing run still
# leaves its crossings, bitstream and picture for the run record.
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" \
    --lpf "$lpf" --placer "$placer" --seed "$seed" --threads 1 --timing-allow-fail \
    --report "$run-report.json" --placed-svg "$run-placed.svg" \
    --textcfg "$run.config" --log "$run.log" -q
echo "nextpnr wall time $(( $(date +%s) - start )) s" > "$run-time.txt"
grep -E "^Info: (HeAP Placer Time|SA placement time|Router[12] time)" "$run.log" >> "$run-time.txt" || true

# UTILISATION
grep -E "^Info: +(Total LUT4s|logic LUTs|carry LUTs|RAM LUTs|RAMW LUTs|Total DFFs):" "$run.log" \
    > "$run-utilisation.txt"
jq -r '.utilization as $table
    | ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA", "TRELLIS_IO"][]
    | . as $name
    | ($table[$name] // error("no \($name) in the utilisation section"))
    | "\($name) \(.used) of \(.available), \(100 * .used / .available | floor) %"' \
    "$run-report.json" >> "$run-utilisation.txt"

# CLOCKS
# nextpnr gives a clock that lost its constraint a default target of 12 MHz,
# so every target is also held against the clock plan.
jq -r '.fmax | to_entries[] | [.key, .value.constraint, .value.achieved] | @tsv' "$run-report.json" |
    awk -F '\t' -v plan="$clocks" '
        BEGIN {
            count = split(plan, items, " ")
            for (item = 1; item <= count; item++) {
                split(items[item], pair, "=")
                planned[pair[1]] = pair[2]
            }
        }
        NF != 3 { print "FAIL unparsed clock entry: " $0; next }
        {
            name = $1
            sub(/^\$glbnet\$/, "", name)
            sub(/\$TRELLIS_IO_IN$/, "", name)
            seen[name] = 1
            verdict = $3 >= $2 ? "ok  " : "FAIL"
            note = ""
            if (name in planned && $2 < 0.999 * planned[name]) {
                verdict = "FAIL"
                note = sprintf(", below the planned %s MHz", planned[name])
            }
            printf "%s %-40s target %7.2f MHz, achieved %7.2f MHz%s\n", verdict, $1, $2, $3, note
        }
        END {
            if (NR == 0) print "FAIL no clocks in the report"
            for (name in planned)
                if (!(name in seen)) print "FAIL " name " is not in the report"
        }' > "$run-clocks.txt"
missed=$(grep -c "^FAIL" "$run-clocks.txt" || true)
unchecked=$(grep -c -e "not in the report" -e "below the planned" -e "unparsed clock" -e "no clocks" \
    "$run-clocks.txt" || true)

# CRITICAL PATHS
# Delay, logic steps (every carry cell counts as one) and end cells of the
# worst path of every clock and clock pair.
jq -r '.critical_paths[]
    | [.from, .to, (.path | map(.delay) | add * 1000 | round / 1000),
       (.path | map(select(.type == "logic")) | length), .path[0].from.cell, .path[-1].to.cell]
    | @tsv' "$run-report.json" > "$run-paths.tsv"

# CROSSINGS
crossing_status=0
python3 scripts/check_crossings.py "$run-report.json" constraints/crossings.tsv \
    > "$run-crossings.txt" || crossing_status=$?

# BITSTREAM
ecppack --compress "$run.config" "$run.bit"

# PLACEMENT PICTURE
# Free bels are dropped and used ones drawn with a heavy outline, because at
# 640 pixels nextpnr's own drawing of some 75,000 bels comes out blank. Four
# colours keep the picture near 10 kB for the run record.
grep -v 'fill="none"' "$run-placed.svg" |
    sed 's/fill="#FF8080"/fill="#B00000"/; s/stroke="#FF3030"/stroke="#B00000" stroke-width="10"/' |
    rsvg-convert --width 640 --background-color white |
    convert - -colors 4 +dither -strip "PNG8:$run-placed.png"

# RESULT
cat "$run-time.txt" "$run-utilisation.txt" "$run-clocks.txt" "$run-crossings.txt"
if [ "$crossing_status" -gt 1 ]; then
    echo "FAIL pnr: the crossing check could not run"
    exit 1
fi
if [ "$unchecked" -gt 0 ]; then
    echo "FAIL pnr: $unchecked clocks have no valid constraint or result"
    exit 1
fi
if [ "$explore" = no ] && [ "$missed" -gt 0 ]; then
    echo "FAIL pnr: $missed clock checks failed"
    exit 1
fi
if [ "$explore" = no ] && [ "$crossing_status" -ne 0 ]; then
    echo "FAIL pnr: a crossing is over its bound or not in the table"
    exit 1
fi
echo "pnr $placer seed $seed: $missed clocks missed, crossing check status $crossing_status"
