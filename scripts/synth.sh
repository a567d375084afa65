#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/synth}
mkdir -p "$out"
sources=$(find rtl -name "*.v" | LC_ALL=C sort | tr "\n" " ")

# SYNTHESIS
yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS -defer $sources
    hierarchy -top tcs_top
    synth_ecp5 -nowidelut -top tcs_top -json $out/tcs_top.json
    tee -o $out/utilisation.txt stat
"
grep -q "TRELLIS_FF\|LUT4" "$out/utilisation.txt" || { echo "FAIL synth: no cells in the statistics"; exit 1; }

# PACKING FOR THE DEVICE
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/tcs_top.json" \
    --lpf constraints/tcs.lpf --pack-only --log "$out/pack.log" --report "$out/pack.json"
echo "synth: $(grep -E '^ +[0-9]+ +cells$|Number of cells' "$out/utilisation.txt" | tail -1)"
