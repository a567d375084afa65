#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=${1:-build/sdf}
case_dir=tests/cases/sdf
maximums=constraints/crossings.tsv
minimums=constraints/crossings_min.tsv
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

failures=0

# Runs the SDF check and compares its exit status and output.
expect() {
    name=$1
    status=$2
    pattern=$3
    shift 3
    set +e
    python3 scripts/check_sdf.py "$@" > "$out/$name.txt" 2>&1
    got=$?
    set -e
    if [ "$got" -ne "$status" ]; then
        echo "FAIL $name: check exited $got, expected $status"
        sed 's/^/    /' "$out/$name.txt" | tail -n 30
        failures=$((failures + 1))
    elif ! grep -Eq "$pattern" "$out/$name.txt"; then
        echo "FAIL $name: no line matches '$pattern'"
        sed 's/^/    /' "$out/$name.txt" | tail -n 30
        failures=$((failures + 1))
    else
        echo "ok   $name: exit $got, $(grep -E "$pattern" "$out/$name.txt" | head -n 1)"
    fi
}

# Fails when an earlier run printed a line matching the pattern.
expect_absent() {
    name=$1
    pattern=$2
    if grep -Eq "$pattern" "$out/$name.txt"; then
        echo "FAIL $name: a line matches '$pattern'"
        grep -E "$pattern" "$out/$name.txt" | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "ok   $name: no line matches '$pattern'"
    fi
}

# PLACE AND ROUTE
# The direct variant moves clk_bx to pin A6 beside the upper-left PLL, which
# nextpnr feeds from the clk_bx global network, and lengthens the
# crossing-count paths so that their window fits. Its right-side PLL sits in
# the upper-right corner on the same network. The switched variant has the
# production reference switch and PLL sites and a late clk80 capture clock.
# Every variant takes the floorplan's SCLK phase checks, and the switched
# one its reference switch as well. The unbound variant is the switched
# netlist with the switch LUT left to the placer.
sources="rtl/io/pll_main.v rtl/io/reference_switch.v rtl/io/edge_clock_side.v rtl/io/lvds_tx_lane.v"
sources="$sources rtl/format/format_tx_fifo.v rtl/clock/sclk_phase_check.v $case_dir/sdf_pair.v"
sed -e 's/SITE "B11"/SITE "swap"/' -e 's/SITE "A6"/SITE "B11"/' -e 's/SITE "swap"/SITE "A6"/' \
    "$case_dir/sdf_pair.lpf" > "$out/direct.lpf"
cp "$case_dir/sdf_pair.lpf" "$out/switched.lpf"
cp "$case_dir/sdf_pair.lpf" "$out/unbound.lpf"

for variant in direct switched; do
    if [ "$variant" = direct ]; then
        parameters='-set REFERENCE_SWITCH 0 -set PLL_SITE "X1/Y4/EHXPLL_UL" -set RIGHT_PLL_SITE "X125/Y4/EHXPLL_UR" -set COUNT_LUTS 8'
    else
        parameters='-set REFERENCE_SWITCH 1 -set LATE_CLOCK 1'
    fi
    yosys -q -l "$out/$variant-yosys.log" -p "
        read_verilog $sources
        chparam $parameters sdf_pair
        synth_ecp5 -top sdf_pair -json $out/$variant.json
    "
done
cp "$out/switched.json" "$out/unbound.json"

for variant in direct switched unbound; do
    parts="phase_checks"
    [ "$variant" = switched ] && parts="phase_checks reference_switch"
    FLOORPLAN_PARTS=$parts FLOORPLAN_LPF=$out/$variant.lpf \
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --threads 1 -q \
        --json "$out/$variant.json" --lpf "$out/$variant.lpf" --pre-place scripts/floorplan.py \
        --report "$out/$variant-report.json" --sdf "$out/$variant.sdf" \
        --log "$out/$variant-nextpnr.log"
done

# ROUTED RESULTS
expect direct 0 '^ok   window .*clk120: .* against 1\.00 to 7\.00 ns' \
    "$out/direct.sdf" "$out/direct-report.json" "$maximums" "$minimums"
expect direct-hold 0 '^ok   hold clk80: worst slack 0\.[0-9]+ ns' \
    "$out/direct.sdf" "$out/direct-report.json" "$maximums" "$minimums"
expect direct-falling 0 '^ok   clk120 -> negedge sclk_left: longest .* within 2\.80 ns' \
    "$out/direct.sdf" "$out/direct-report.json" "$maximums" "$minimums"
expect switched-hold 1 '^FAIL hold clk80: slack -[0-9.]+ ns, shift80_TRELLIS_FF_Q(_[0-9]+)? to late_sample' \
    "$out/switched.sdf" "$out/switched-report.json" "$maximums" "$minimums"

# PLANTED FAULTS
for kind in crossing-late crossing-early count-early hold unknown-entry bad-delay \
        no-timingcheck no-checks no-interconnect unknown-cell unnamed-clock single-values truncated \
        sampler-late reference-late sclk-phase sclk-across gray-skew; do
    python3 $case_dir/mutate_sdf.py "$kind" "$out/direct.sdf" "$out/$kind.sdf"
done
python3 $case_dir/mutate_sdf.py reference-apart "$out/switched.sdf" "$out/reference-apart.sdf"
report="$out/direct-report.json"
expect crossing-late 1 '^FAIL clk120 -> clk80: [0-9.]+ ns above 7\.00 ns' \
    "$out/crossing-late.sdf" "$report" "$maximums" "$minimums"
expect crossing-early 1 '^FAIL clk120 -> clk80: -[0-9.]+ ns under the minimum 0\.00 ns' \
    "$out/crossing-early.sdf" "$report" "$maximums" "$minimums"
expect count-early 1 '^FAIL clk_bx\S* -> clk120: 0\.[0-9]+ ns under the minimum 1\.00 ns' \
    "$out/count-early.sdf" "$report" "$maximums" "$minimums"
expect count-window 1 '^FAIL window clk_bx\S* -> clk120' \
    "$out/count-early.sdf" "$report" "$maximums" "$minimums"
expect hold 1 '^FAIL hold clk80: slack -[0-9.]+ ns, shift80_TRELLIS_FF_Q to shift80_TRELLIS_FF_Q_1' \
    "$out/hold.sdf" "$report" "$maximums" "$minimums"
expect single-values 0 '^delays: [0-9]+ single values \(assumed minimum 0\.80' \
    "$out/single-values.sdf" "$report" "$maximums" "$minimums"

# PATH RULES
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?clk80 phase_sample 7.0' > "$out/path-ok.tsv"
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?clk80 phase_sample 0.1' > "$out/path-tight.tsv"
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?clk80 no_such_sample 2.8' > "$out/path-renamed.tsv"
expect path-ok 0 '^ok   clk120 -> clk80: 1 captures of path line 1 within 7\.00 ns' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/path-ok.tsv"
expect path-tight 1 '^FAIL clk120 -> clk80: [0-9.]+ ns above 0\.10 ns \(path line 1' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/path-tight.tsv"
expect path-renamed 2 'path line 1 matches no capture cell' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/path-renamed.tsv"

# SCLK PHASE CHECK AND GRAY POINTER
# The phase check rows are those of the whole design. The left side shares
# the clk80 PLL and passes. In the direct variant the right PLL takes its
# reference from the clk_bx network, so its SCLK is 0.25 ns late, and its
# allowance then reaches across the falling clk80 edge after the rising
# clk120 edge. The switched variant has the reference switch at its
# floorplan bel and the right side passes, and the unbound variant has the
# switch wherever the placer put it.
grep -E '^\S+ +\S+ +(left|right)_check' constraints/crossings_paths.tsv > "$out/phase.tsv"
grep -E '^\S+ +\S+ +left_check' constraints/crossings_paths.tsv > "$out/phase-left.tsv"
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?sclk_left gray_first skew 8.0' >> "$out/phase-left.tsv"
expect phase-left 0 '^ok   phase sclk_left -> negedge clk80: accepted SCLK phase -?[0-9.]+ to [0-9.]+ ns against \+-1\.33 ns' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
expect phase-reference 0 '^ok   phase sclk_left -> negedge clk80: clk120 toggle lands [0-9.]+ ns .* against \+-2\.08 ns' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
expect gray 0 '^ok   skew of path line 4: 4 captures, [0-9.]+ ns within 8\.00 ns' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
expect phase-right 1 '^FAIL phase sclk_right -> negedge clk80: for either divider start the toggle lands across' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase.tsv"
expect switched-phase-right 1 '^ok   phase sclk_right -> negedge clk80: accepted SCLK phase -?[0-9.]+ to [0-9.]+ ns against \+-1\.33 ns' \
    "$out/switched.sdf" "$out/switched-report.json" "$maximums" "$minimums" --paths "$out/phase.tsv"
expect_absent switched-phase-right '^FAIL phase'
expect unbound-phase-right 1 '^FAIL phase sclk_right -> negedge clk80: for either divider start the toggle lands across' \
    "$out/unbound.sdf" "$out/unbound-report.json" "$maximums" "$minimums" --paths "$out/phase.tsv"
expect reference-apart 1 '^FAIL phase sclk_right -> negedge clk80: for either divider start the toggle lands across' \
    "$out/reference-apart.sdf" "$out/switched-report.json" "$maximums" "$minimums" --paths "$out/phase.tsv"
expect sampler-late 1 '^FAIL sclk_left -> negedge clk80: [0-9.]+ ns above 1\.50 ns \(path line 1' \
    "$out/sampler-late.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
expect sampler-late-table 1 '^FAIL sclk_left -> negedge clk80: [0-9.]+ ns above 1\.50 ns \(rule line' \
    "$out/sampler-late.sdf" "$report" "$maximums" "$minimums"
expect reference-late 1 '^FAIL phase sclk_left -> negedge clk80: the clk120 toggle may land across a falling clk80 edge' \
    "$out/reference-late.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
expect sclk-phase 1 '^FAIL phase sclk_left -> negedge clk80: accepted SCLK phase -[0-9.]+ to -?[0-9.]+ ns against \+-1\.33 ns' \
    "$out/sclk-phase.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
expect sclk-across 1 '^FAIL phase sclk_left -> negedge clk80: for either divider start the toggle lands across' \
    "$out/sclk-across.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
expect gray-skew 1 '^FAIL skew of path line 4: 4 captures, [0-9.]+ ns above 8\.00 ns' \
    "$out/gray-skew.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-left.tsv"
grep -E 'left_check.*phase' constraints/crossings_paths.tsv | sed 's/(sclk|clock)/sclk/' > "$out/phase-one-sampler.tsv"
expect phase-one-sampler 2 'path line 1: the samplers must take one SCLK toggle and one clk120 toggle' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/phase-one-sampler.tsv"
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?sclk_left no_such_pointer skew 8.0' > "$out/gray-renamed.tsv"
expect gray-renamed 2 'path line 1 matches no capture cell' \
    "$out/direct.sdf" "$report" "$maximums" "$minimums" --paths "$out/gray-renamed.tsv"

# A pair marked sync still holds the named cells of a path line to their bound.
awk '$1 ~ /clk120$/ && $2 ~ /^\(.*sclk_left$/ { $3 = "sync" } { print }' "$maximums" > "$out/sync-pair.tsv"
printf '%s\n' '(\$glbnet\$)?clk120 (\$glbnet\$)?sclk_left gray_first 0.1' > "$out/sync-tight.tsv"
expect sync-pair 0 '^ok   clk120 -> sclk_left: synchronized' \
    "$out/direct.sdf" "$report" "$out/sync-pair.tsv" "$minimums"
expect sync-tight 1 '^FAIL clk120 -> sclk_left: [0-9.]+ ns above 0\.10 ns \(path line 1' \
    "$out/direct.sdf" "$report" "$out/sync-pair.tsv" "$minimums" --paths "$out/sync-tight.tsv"

# SDF FILES THE CHECK CANNOT READ
expect unknown-entry 2 'unparsed SDF: line [0-9]+: unknown entry: \(PATHPULSE' \
    "$out/unknown-entry.sdf" "$report" "$maximums" "$minimums"
expect bad-delay 2 "unparsed SDF: line [0-9]+: INTERCONNECT: delay '\(1:2\)'" \
    "$out/bad-delay.sdf" "$report" "$maximums" "$minimums"
expect no-timingcheck 2 'missing SDF entry: .* connected but has no timing check' \
    "$out/no-timingcheck.sdf" "$report" "$maximums" "$minimums"
expect no-checks 2 'no SETUPHOLD entry in the file' \
    "$out/no-checks.sdf" "$report" "$maximums" "$minimums"
expect no-interconnect 2 'no INTERCONNECT entry in the file' \
    "$out/no-interconnect.sdf" "$report" "$maximums" "$minimums"
expect unknown-cell 2 'cell type DCSC .* is not classified' \
    "$out/unknown-cell.sdf" "$report" "$maximums" "$minimums"
expect unnamed-clock 2 'clock cannot be named: .*drives no global buffer' \
    "$out/unnamed-clock.sdf" "$report" "$maximums" "$minimums"
expect truncated 2 'truncated' "$out/truncated.sdf" "$report" "$maximums" "$minimums"
expect no-sdf 2 'cannot run: missing file' "$out/missing.sdf" "$report" "$maximums" "$minimums"

# TABLES AND REPORTS THE CHECK CANNOT USE
awk '!($1 ~ /clk120$/ && $2 ~ /clk80$/)' "$maximums" > "$out/no-maximum.tsv"
expect no-maximum 1 '^FAIL clk120 -> clk80: .* crossing not in the table' \
    "$out/direct.sdf" "$report" "$out/no-maximum.tsv" "$minimums"
awk '!($1 ~ /clk_bx/)' "$minimums" > "$out/no-minimum.tsv"
expect no-minimum 1 'phase set through a PLL reference but no minimum in the table' \
    "$out/direct.sdf" "$report" "$maximums" "$out/no-minimum.tsv"
printf '%s\n' '{"critical_paths": []}' > "$out/no-fmax.json"
expect no-fmax 2 'fmax section unreadable' "$out/direct.sdf" "$out/no-fmax.json" "$maximums" "$minimums"

if [ "$failures" -ne 0 ]; then
    echo "FAIL SDF check self-test: $failures cases behaved wrongly"
    exit 1
fi
echo "PASS SDF check self-test"
