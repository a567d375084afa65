#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
case_dir=$(pwd)/tests/cases/link_search
out=${1:-build/link_search}
mkdir -p "$out/plants"
out=$(cd "$out" && pwd)
export TMPDIR=${TMPDIR:-/tmp}

for tool in sby yosys yosys-abc yosys-smtbmc yices timeout python3; do
    if ! command -v "$tool" > /dev/null 2>&1; then
        echo "FAIL tools: $tool is not on PATH"
        exit 1
    fi
done

failures=0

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

# Writes the proof configuration with absolute sources and one source replaced.
configure() {
    awk -v dir="$case_dir" -v dest="$2" -v source="$3" '
        /^\[/ { files = ($0 == "[files]") }
        files && NF == 1 && !/^\[/ { $2 = $1 }
        files && NF == 2 {
            if ($1 == dest) {
                $2 = source
                replaced++
            } else if ($2 !~ /^\//)
                $2 = dir "/" $2
        }
        { print }
        END { exit replaced == 1 ? 0 : 1 }' "$case_dir/link_search.sby" > "$out/$1.sby" || {
        echo "FAIL $1: no source $2 in the [files] of link_search.sby"
        exit 1
    }
}

# Runs one proof from the folder of its configuration and compares the result.
prove() {
    name=$1
    expected=$2
    config=$3
    started=$(date +%s)
    rm -rf "${out:?}/$name"
    set +e
    (cd "$(dirname "$config")" && timeout 170 sby -f -d "$out/$name" "$(basename "$config")") \
        > "$out/$name.log" 2>&1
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
        failed=$(grep -m 1 'failed assertion' "$log" | sed 's/.*failed assertion link_search_equivalence\.//')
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
        python3 "$case_dir/check_start.py" "$out/$name/start.json" --ones cycle \
            --module link_search --module link_search_reference > "$report" 2>&1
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

# PROOF
prove proof PASS "$case_dir/link_search.sby"
start_state proof 0

# PLANTED FAULTS
dut=$(pwd)/rtl/link/link_search.v
plants=$out/plants

plant "$dut" "$plants/age_one_late.v" 1 \
    "age <= next_age;" "age <= cycle[1:0] + 2'd1;"
configure age_one_late link_search.v "$plants/age_one_late.v"
prove age_one_late FAIL "$out/age_one_late.sby"

plant "$dut" "$plants/allowed_from_current_age.v" 1 \
    "(next_age > high)" "(age > high)"
plant "$plants/allowed_from_current_age.v" "$plants/allowed_from_current_age.v" 1 \
    "(next_age >= high)" "(age >= high)"
configure allowed_from_current_age link_search.v "$plants/allowed_from_current_age.v"
prove allowed_from_current_age FAIL "$out/allowed_from_current_age.sby"

plant "$dut" "$plants/judging_to_cycle_7.v" 1 \
    "(cycle <= 3'd5)" "(cycle <= 3'd6)"
configure judging_to_cycle_7 link_search.v "$plants/judging_to_cycle_7.v"
prove judging_to_cycle_7 FAIL "$out/judging_to_cycle_7.sby"

# Flops without an initial value start free in both copies
plant "$case_dir/prepare.ys" "$plants/prepare_free_start.ys" 1 \
    "setundef -undriven -init -zero" ""
configure free_start prepare.ys "$plants/prepare_free_start.ys"
prove free_start FAIL "$out/free_start.sby"
start_state free_start 1

# OUTPUT-EQUIVALENT EDIT
# A start always returns the count to 0, where lane_found and more are
# cleared ahead of the judging branch, so the !start term of the registered
# judging flag reaches no output and its removal must still prove.
plant "$dut" "$plants/start_term_removed.v" 1 \
    "(cycle <= 3'd5) && !start;" "(cycle <= 3'd5);"
configure start_term_removed link_search.v "$plants/start_term_removed.v"
prove start_term_removed PASS "$out/start_term_removed.sby"

if [ "$failures" -ne 0 ]; then
    echo "link search proof: $failures unexpected results"
    exit 1
fi
echo "link search proof: all cases as expected"
