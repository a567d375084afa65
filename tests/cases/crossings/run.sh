#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=${1:-build/crossings}
case_dir=tests/cases/crossings
table=constraints/crossings.tsv
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

failures=0

# Runs the crossing check and compares its exit status and output.
expect() {
    name=$1
    status=$2
    pattern=$3
    shift 3
    set +e
    python3 scripts/check_crossings.py "$@" > "$out/$name.txt" 2>&1
    got=$?
    set -e
    if [ "$got" -ne "$status" ]; then
        echo "FAIL $name: check exited $got, expected $status"
        sed 's/^/    /' "$out/$name.txt"
        failures=$((failures + 1))
    elif ! grep -Eq "$pattern" "$out/$name.txt"; then
        echo "FAIL $name: no line matches '$pattern'"
        sed 's/^/    /' "$out/$name.txt"
        failures=$((failures + 1))
    else
        echo "ok   $name: exit $got, $(grep -E "$pattern" "$out/$name.txt" | head -n 1)"
    fi
}

# PLACE AND ROUTE BOTH VARIANTS
for variant in long short; do
    long_path=0
    [ "$variant" = long ] && long_path=1
    yosys -q -l "$out/$variant-yosys.log" -p "
        read_verilog rtl/io/pll_main.v $case_dir/crossing_pair.v
        chparam -set LONG_PATH $long_path crossing_pair
        synth_ecp5 -top crossing_pair -json $out/$variant.json
    "
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --threads 1 -q \
        --json "$out/$variant.json" --lpf "$case_dir/crossing_pair.lpf" \
        --report "$out/$variant-report.json" --log "$out/$variant-nextpnr.log"
done

# BOUND
expect long-path 1 'FAIL \$glbnet\$clk120 -> \$glbnet\$clk80: .* above 7\.00 ns' \
    "$out/long-report.json" "$table"
expect long-path-reverse 1 'ok   \$glbnet\$clk80 -> \$glbnet\$clk120: .* within 7\.00 ns' \
    "$out/long-report.json" "$table"
expect short-path 0 '^2 crossings, 0 over' "$out/short-report.json" "$table"
expect short-path-forward 0 'ok   \$glbnet\$clk120 -> \$glbnet\$clk80: .* within 7\.00 ns' \
    "$out/short-report.json" "$table"

# A pair missing from the table fails.
awk '!($1 ~ /clk120$/ && $2 ~ /clk80$/)' "$table" > "$out/no-rule.tsv"
expect no-rule 1 'FAIL .*clk120 -> .*clk80: .* not in the table' "$out/short-report.json" "$out/no-rule.tsv"

# A falling-edge capture has its own, shorter bound.
for kind in falling-late falling-early; do
    python3 $case_dir/mutate_report.py "$kind" "$out/short-report.json" "$out/$kind.json"
done
expect falling-late 1 'FAIL \$glbnet\$clk120 -> negedge \$glbnet\$sclk_left: 3\.50 ns above 2\.80 ns' \
    "$out/falling-late.json" "$table"
expect falling-early 0 'ok   \$glbnet\$clk120 -> negedge \$glbnet\$sclk_left: 1\.00 ns within 2\.80 ns' \
    "$out/falling-early.json" "$table"

# REPORTS THE CHECK CANNOT READ
for kind in no-section bad-edge no-delay text-delay no-crossings; do
    python3 $case_dir/mutate_report.py "$kind" "$out/short-report.json" "$out/$kind.json"
done
expect no-section 2 'cannot run' "$out/no-section.json" "$table"
expect bad-edge 2 'unparsed path entry: clock edge' "$out/bad-edge.json" "$table"
expect no-delay 2 'unparsed path entry: missing' "$out/no-delay.json" "$table"
expect text-delay 2 "unparsed path entry: .*delay 'fast'" "$out/text-delay.json" "$table"
expect no-crossings 2 'no cross-domain paths' "$out/no-crossings.json" "$table"

head -c 200 "$out/short-report.json" > "$out/truncated.json"
expect truncated 2 'cannot run' "$out/truncated.json" "$table"
expect no-report 2 'cannot run' "$out/missing-report.json" "$table"

# TABLES THE CHECK CANNOT READ
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?clk80' > "$out/short-rule.tsv"
expect short-rule 2 "expected 'FROM TO BOUND'" "$out/short-report.json" "$out/short-rule.tsv"
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?clk80 7ns' > "$out/bad-bound.tsv"
expect bad-bound 2 "bound '7ns'" "$out/short-report.json" "$out/bad-bound.tsv"
printf '%s\n' '# comments only' > "$out/empty.tsv"
expect empty-table 2 'no crossing rules' "$out/short-report.json" "$out/empty.tsv"

if [ "$failures" -ne 0 ]; then
    echo "FAIL crossing check self-test: $failures cases behaved wrongly"
    exit 1
fi
echo "PASS crossing check self-test"
