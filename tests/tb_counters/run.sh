#!/bin/sh
# usage: run.sh [--counters FILE] [--build DIR]
set -eu
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

counters=rtl/core/merge_counters.v
build=build/tbcounters
while [ $# -gt 0 ]; do
    case $1 in
        --counters) counters=$(realpath "$2"); shift 2 ;;
        --build) build=$(realpath -m "$2"); shift 2 ;;
        *) echo "usage: run.sh [--counters FILE] [--build DIR]"; exit 2 ;;
    esac
done
for tool in iverilog vvp verilator; do
    command -v $tool > /dev/null || { echo "FAIL tb_counters: missing tool $tool"; exit 1; }
done
mkdir -p "$build"

passed=0
failed=0
judge() {
    if grep -q '^PASS counters$' "$build/$1.log"; then
        passed=$((passed + 1)); echo "PASS $1: $(grep 'adds,' "$build/$1.log")"
    else
        failed=$((failed + 1)); echo "FAIL $1 (see $build/$1.log)"
    fi
}

# ICARUS
if iverilog -g2012 -o "$build/icarus.vvp" tests/tb_counters/tb_counters.v "$counters" > "$build/icarus.log" 2>&1; then
    timeout 300 vvp -n "$build/icarus.vvp" >> "$build/icarus.log" 2>&1 || true
fi
judge icarus

# VERILATOR
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_counters \
        --Mdir "$build/verilator" -o tb_counters tests/tb_counters/tb_counters.v "$counters" \
        > "$build/verilator.log" 2>&1; then
    timeout 300 "$build/verilator/tb_counters" >> "$build/verilator.log" 2>&1 || true
fi
judge verilator

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
