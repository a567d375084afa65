#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/synth}
mkdir -p "$out"
sources=$(find rtl -name "*.v" -not -path "rtl/format/*" | LC_ALL=C sort | tr "\n" " ")
formatter=$(find rtl/format -name "*.v" | LC_ALL=C sort | tr "\n" " ")

# SYNTHESIS
# The formatter goes through the slang frontend, which elaborates its large
# procedural blocks in minutes, where the process pass of the Verilog frontend
# ran for over half an hour. The rest instantiates device primitives that only
# the Verilog frontend knows as black boxes.
yosys -q -l "$out/synth.log" -p "
    read_slang -DSYNTHESIS --top out_format $formatter rtl/common/crc16_word.v
    read_verilog -DSYNTHESIS -defer $sources
    hierarchy -top tcs_top
    synth_ecp5 -nowidelut -top tcs_top -json $out/tcs_top.json
    tee -o $out/utilisation.txt stat
"
grep -q "TRELLIS_FF" "$out/utilisation.txt" || { echo "FAIL synth: no flip-flops in the statistics"; exit 1; }

# PACKING FOR THE DEVICE
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/tcs_top.json" \
    --lpf constraints/tcs.lpf --pack-only --log "$out/pack.log" --report "$out/pack.json"
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D)$" "$out/utilisation.txt"
