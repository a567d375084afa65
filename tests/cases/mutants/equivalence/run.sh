#!/bin/sh
set -eu
cd "$(dirname "$0")/../../../.."
case_dir=$(pwd)/tests/cases/mutants/equivalence
out=${1:-build/mutant_equivalence}
every_bank=${2:-}
case $every_bank in
    ''|--every-bank) ;;
    *) echo "usage: run.sh [BUILD_DIR [--every-bank]]" >&2; exit 2 ;;
esac
mkdir -p "$out/plants"
out=$(cd "$out" && pwd)
export TMPDIR=${TMPDIR:-/tmp}

for tool in sby yosys yosys-abc yosys-smtbmc timeout python3; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL tools: $tool is not on PATH"
        exit 1
    fi
done

failures=0
plants=$out/plants

# Writes a copy of a file with every occurrence of a text replaced, and fails
# unless the text occurs exactly the given number of times.
plant() {
    python3 - "$@" << 'PLANT'
import sys
source, target, count, old, new = sys.argv[1:]
text = open(source).read()
found = text.count(old)
if found != int(count):
    print(f"FAIL plant: {old!r} occurs {found} times in {source}, expected {count}")
    sys.exit(1)
open(target, "w").write(text.replace(old, new))
PLANT
}

# Writes a proof configuration from NAME.sby with absolute sources, the
# mutant copy in place of MUTANT and extra hierarchy options.
configure() {
    awk -v dir="$case_dir" -v mutant="$3" -v options="$4" '
        /^\[/ { files = ($0 == "[files]") }
        /^hierarchy -top merge_equivalence( |$)/ { $0 = $0 options; hierarchies++ }
        files && NF == 1 && !/^\[/ { $2 = $1 }
        files && NF == 2 {
            if ($2 == "MUTANT") {
                $2 = mutant
                replaced++
            } else if ($2 !~ /^\//)
                $2 = dir "/" $2
        }
        { print }
        END { exit (replaced == 1 && hierarchies == 1) ? 0 : 1 }' "$case_dir/$2.sby" > "$out/$1.sby" || {
        echo "FAIL $1: $2.sby lacks the MUTANT source or the hierarchy line"
        exit 1
    }
}

# Runs one proof from the folder of its configuration and compares the result.
prove() {
    name=$1
    expected=$2
    limit=$(awk '$1 == "timeout" { print $2 + 60 }' "$out/$name.sby")
    started=$(date +%s)
    rm -rf "${out:?}/$name"
    set +e
    (cd "$out" && timeout "${limit:-300}" sby -f -d "$out/$name" "$name.sby") > "$out/$name.log" 2>&1
    status=$?
    set -e
    seconds=$(($(date +%s) - started))
    result=$(cut -d ' ' -f 1 "$out/$name/status" 2> /dev/null || echo none)
    log=$out/$name/logfile.txt
    problem=
    if [ "$status" -eq 124 ]; then
        problem="time-out after $seconds s"
    elif [ "$result" != "$expected" ]; then
        problem="sby exited $status with result $result, expected $expected"
    elif ! grep -q "summary: engine_0 (abc pdr) returned $expected\$" "$log"; then
        problem="no abc pdr $expected summary in $log"
    elif [ "$expected" = PASS ] && ! grep -q 'engine_0: Property proved\.' "$log"; then
        problem="abc pdr did not report the property proved"
    elif [ "$expected" = FAIL ] && [ ! -s "$out/$name/engine_0/trace.vcd" ]; then
        problem="no counterexample trace"
    fi

    if [ -n "$problem" ]; then
        echo "FAIL $name: $problem"
        grep -E 'ERROR|Error|error|failed assertion|DONE' "$out/$name.log" | tail -n 10 | sed 's/^/    /'
        failures=$((failures + 1))
    elif [ "$expected" = PASS ]; then
        echo "ok   $name: PASS, abc pdr proved every assertion in $seconds s"
    else
        # The summary leaves out the step when it is 0
        failed=$(grep -m 1 'failed assertion' "$log" | sed 's/.*failed assertion merge_equivalence\.//')
        case $failed in
            *" step "*) ;;
            *) failed="$failed step 0" ;;
        esac
        echo "ok   $name: FAIL as planted in $seconds s, $failed" | sed 's/ at [^ ]* step / at step /'
    fi
}

# Checks the start value of every flop in the model the proof read.
start_state() {
    name=$1
    expected=$2
    report=$out/$name-start.txt
    set +e
    yosys -q -p "read_rtlil $out/$name/model/design_prep.il; write_json $out/$name/start.json" > "$report" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        python3 tests/cases/link_search/check_start.py "$out/$name/start.json" \
            --module merge_equivalence --module merge_network --module merge_network_mutant \
            --module merge_bank --module "\$paramod\\merge_counters\\BASE=16'0010000000000000" \
            > "$report" 2>&1
        status=$?
    else
        status=read
    fi
    set -e
    summary=$(sed 's/^ok  *//; s/^FAIL //' "$report" | paste -s -d ';' - | sed 's/;/; /g')
    if [ "$status" = "$expected" ]; then
        echo "ok   $name start state: exit $status, $summary"
    else
        echo "FAIL $name start state: exit $status, expected $expected, $summary"
        failures=$((failures + 1))
    fi
}

# MUTANT COPIES
# The rows' own text is planted by the mutant runner's apply step.
for row in m1 m2; do
    if ! python3 scripts/mutants/apply.py "$row" "$out/mutants/$row" > "$out/$row-apply.txt" 2>&1; then
        echo "FAIL $row: $(cat "$out/$row-apply.txt")"
        exit 1
    fi
    echo "ok   $(cat "$out/$row-apply.txt")"
done

# PROOFS
configure m2 m2 "$out/mutants/m2/merge_network.v" ""
prove m2 PASS
start_state m2 0

configure m1 m1 "$out/mutants/m1/merge_network.v" ""
prove m1 PASS
start_state m1 0

# The lane writes of one bank at a time, since all 16 at once do not finish
if [ -n "$every_bank" ]; then
    bank=1
    while [ $bank -le 15 ]; do
        configure "m1_bank_$bank" m1 "$out/mutants/m1/merge_network.v" " -chparam BANKS $((1 << bank))"
        prove "m1_bank_$bank" PASS
        bank=$((bank + 1))
    done
fi

# PLANTED FAULTS
# m2 with its value held after the release as well
plant "$out/mutants/m2/merge_network.v" "$plants/m2_held.v" 1 \
    "cell_parity <= event_number[0];" "cell_parity <= 1'b1;"
configure m2_held m2 "$plants/m2_held.v" ""
prove m2_held FAIL

configure m2_free_verdicts m2 "$out/mutants/m2/merge_network.v" " -chparam VERDICTS_CLEAR 0"
prove m2_free_verdicts FAIL

configure m2_free_cells m2 "$out/mutants/m2/merge_network.v" " -chparam CELLS_SETTLED 0"
prove m2_free_cells FAIL

# Flops without an initial value start free in both copies
configure free_start m2 "$out/mutants/m2/merge_network.v" ""
plant "$out/free_start.sby" "$out/free_start.sby" 1 "setundef -undriven -init -zero" ""
prove free_start FAIL
start_state free_start 1

# The phantom rank 0 write of m1 reaches the lane
configure m1_every_write m1 "$out/mutants/m1/merge_network.v" " -chparam LANE_CONTENTS 0"
prove m1_every_write FAIL

configure m1_free_phase m1 "$out/mutants/m1/merge_network.v" " -chparam PHASE_STEPS 0"
prove m1_free_phase FAIL

if [ "$failures" -ne 0 ]; then
    echo "merge reset proofs: $failures unexpected results"
    exit 1
fi
echo "merge reset proofs: all cases as expected"
