#!/bin/sh
# usage: unit_timing.sh [--table FILE] [--source FILE]... [--seed N] UNIT [BUILD]
set -eu
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

table=""
sources=""
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --table) table=$2; shift 2 ;;
        --source) sources="$sources $2"; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        -*) echo "FAIL unit timing: unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] || { echo "usage: unit_timing.sh [--table FILE] [--source FILE]... [--seed N] UNIT [BUILD]"; exit 2; }
unit=$1
out=${2:-build/unit_timing/$unit}
table=${table:-tests/cases/unit_timing/$unit.tsv}
for tool in yosys nextpnr-ecp5 python3; do
    command -v $tool > /dev/null || { echo "FAIL unit timing: missing tool $tool"; exit 1; }
done
[ -f "$table" ] || { echo "FAIL unit timing: no port table $table"; exit 1; }
mkdir -p "$out"
rm -f "$out/ports.txt" "$out/wrapper.v" "$out/unit.json" "$out/report.json"

# SOURCES
# The formatter goes through the slang frontend, as in the full synthesis.
if [ -n "$sources" ]; then
    read="read_verilog -DSYNTHESIS -defer $sources"
elif [ -f "rtl/format/$unit.v" ]; then
    read="read_slang -DSYNTHESIS --top $unit $(find rtl/format -name '*.v' | LC_ALL=C sort | tr '\n' ' ') rtl/common/crc16_word.v"
else
    read="read_verilog -DSYNTHESIS -defer $(find rtl -name '*.v' -not -path 'rtl/format/*' | LC_ALL=C sort | tr '\n' ' ')"
fi

# PORT LIST AND WRAPPER
yosys -q -l "$out/ports.log" -p "$read; hierarchy -top $unit; tee -q -o $out/ports.txt portlist $unit" > /dev/null \
    || { echo "FAIL unit timing: yosys cannot elaborate $unit (see $out/ports.log)"; exit 1; }
python3 scripts/unit_timing.py wrapper --unit "$unit" --ports "$out/ports.txt" --table "$table" \
    --wrapper "$out/wrapper.v" --clocks "$out/clocks.py" --clock-list "$out/clocks.txt"

# SYNTHESIS
yosys -q -l "$out/synth.log" -p "
    $read
    read_verilog $out/wrapper.v
    hierarchy -top unit_timing_top
    synth_ecp5 -nowidelut -top unit_timing_top -json $out/unit.json
    tee -q -o $out/utilisation.txt stat
" > /dev/null || { echo "FAIL unit timing: synthesis failed (see $out/synth.log)"; exit 1; }

# PLACE AND ROUTE
# Unmet clocks are let through here so that the check below can report them.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --threads 1 --seed "$seed" \
    --json "$out/unit.json" --pre-pack "$out/clocks.py" --timing-allow-fail \
    --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 \
    || { echo "FAIL unit timing: nextpnr failed (see $out/pnr.log)"; exit 1; }

# CLOCKS AND CROSSINGS
status=0
python3 scripts/unit_timing.py check --clock-list "$out/clocks.txt" --report "$out/report.json" || status=1
# A unit with one clock has no crossings, which the crossing check takes as
# an unreadable report.
if [ "$(wc -l < "$out/clocks.txt")" -gt 1 ]; then
    python3 scripts/check_crossings.py "$out/report.json" constraints/crossings.tsv || status=1
fi
[ $status -eq 0 ] && echo "unit timing $unit: pass" || echo "FAIL unit timing $unit"
exit $status
