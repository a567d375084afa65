#!/bin/sh
# usage: run_selftest.sh [BUILD]
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/unit_timing/selftest
out=${1:-build/unit_timing/selftest}
mkdir -p "$out"
faults=0

# NAME EXPECTED-STATUS EXPECTED-LINE TABLE SOURCE
check() {
    name=$1 expected=$2 line=$3 table=$4 source=$5
    scripts/unit_timing.sh --table "$here/$table" --source "$here/$source/timing_probe.v" \
        timing_probe "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    if { [ "$expected" = pass ] && [ $status -ne 0 ]; } || { [ "$expected" = fail ] && [ $status -eq 0 ]; }; then
        echo "FAIL selftest $name: exit status $status, expected $expected (see $out/$name.log)"
        faults=$((faults + 1))
    elif ! grep -q -- "$line" "$out/$name.log"; then
        echo "FAIL selftest $name: no line '$line' (see $out/$name.log)"
        faults=$((faults + 1))
    else
        echo "ok   selftest $name: $(grep -m1 -- "$line" "$out/$name.log")"
    fi
}

# TIMING
check shallow pass "unit timing timing_probe: pass" timing_probe.tsv shallow
check deep fail "FAIL clk120:" timing_probe.tsv deep

# PORT TABLES
check missing_port fail "port step missing from" missing_port.tsv shallow
check extra_port fail "lists carry, which the unit does not have" extra_port.tsv shallow

[ $faults -eq 0 ] && echo "selftest: 4 checks as expected" || echo "FAIL selftest: $faults checks"
[ $faults -eq 0 ]
