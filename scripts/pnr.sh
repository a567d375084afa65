#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/pnr}
seed=${2:-1}
# A third argument "explore" lets a run finish with unmet clocks, to measure
# them. A release run never takes it.
allow=""
[ "${3:-}" = explore ] && allow=--timing-allow-fail
mkdir -p "$out"

# SYNTHESIS AND PACKING
scripts/stage.sh "synth-$(echo "$out" | tr / _)" rtl constraints/tcs.lpf scripts/synth.sh -- scripts/synth.sh "$out"

# PLACE AND ROUTE
# The static placer was quicker than the default one at this size and used
# less wire.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/tcs_top.json" \
    --lpf constraints/tcs.lpf --placer static --seed "$seed" --threads 1 \
    --report "$out/report-$seed.json" --placed-svg "$out/placed-$seed.svg" \
    --textcfg "$out/tcs_top-$seed.config" --log "$out/pnr-$seed.log" $allow

# CROSSINGS
python3 scripts/check_crossings.py "$out/report-$seed.json" constraints/crossings.tsv | tee "$out/crossings-$seed.txt"

# BITSTREAM
ecppack --compress "$out/tcs_top-$seed.config" "$out/tcs_top-$seed.bit"

# PLACEMENT PICTURE
rsvg-convert --width 800 "$out/placed-$seed.svg" > "$out/placed-$seed.png"
