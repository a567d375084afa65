#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: run.sh NETLIST BUILD [FLOORPLAN]" >&2
    exit 2
fi
netlist=$1
build=$2
floorplan=${3:-scripts/floorplan.py}
mkdir -p "$build"
failures=0

run_floorplan() {
    status=0
    FLOORPLAN_LISTING=$build/$1-regions.tsv nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
        --json "$2" --lpf constraints/tcs.lpf --pre-place "$floorplan" \
        --pre-place tests/cases/floorplan/stop_after_floorplan.py --no-route -q \
        > "$build/$1.txt" 2>&1 || status=$?
}

# INTACT NETLIST
run_floorplan intact "$netlist"
regions=$(grep -c "^floorplan: region .* takes [1-9][0-9]* cells" "$build/intact.txt" || true)
phase_checks=$(grep -c "^floorplan: region sclk_check_\(left\|right\) .* takes 6 cells" "$build/intact.txt" || true)
switch=$(grep -c "^floorplan: region reference_switch X69 Y92 takes 1 cells" "$build/intact.txt" || true)
receivers=$(grep -c "^floorplan: region receiver_[0-4] X[0-9.]* Y1\.\.70 takes [1-9][0-9]* cells" "$build/intact.txt" || true)
if [ "$status" -eq 0 ] && [ "$regions" -ge 12 ] && [ "$phase_checks" -eq 2 ] && [ "$switch" -eq 1 ] &&
        [ "$receivers" -eq 5 ] &&
        grep -q "stopped before placement" "$build/intact.txt"; then
    echo "ok   intact netlist: $regions regions constrained"
else
    echo "FAIL intact netlist: status $status, $regions regions constrained, $receivers receiver regions"
    failures=$((failures + 1))
fi

# RENAMED TOGGLE
# The falling-edge toggle flop of link 3 is renamed, as a change of the RTL
# would rename it, and the floorplan must stop on it.
python3 tests/cases/floorplan/rename_cell.py "$netlist" "$build/renamed.json" \
    "formatter.links[3].right_side.fifo.toggle_fall" "formatter.links[3].right_side.fifo.toggle_late"
run_floorplan renamed "$build/renamed.json"
if [ "$status" -ne 0 ] && grep -q 'no flip-flop matches .*links\\\[3\\\].*toggle_fall' "$build/renamed.txt" &&
        ! grep -q "stopped before placement" "$build/renamed.txt"; then
    echo "ok   renamed toggle: floorplan stopped, $(grep -o 'region tx_toggle_3: .*' "$build/renamed.txt")"
else
    echo "FAIL renamed toggle: status $status, the floorplan did not stop on the missing cell"
    failures=$((failures + 1))
fi

# RENAMED SAMPLER
python3 tests/cases/floorplan/rename_cell.py "$netlist" "$build/renamed-sampler.json" \
    "clocks.right_check.sclk_sample" "clocks.right_check.late_sample"
run_floorplan renamed-sampler "$build/renamed-sampler.json"
if [ "$status" -ne 0 ] && grep -q 'no flip-flop matches clocks\\.right_check\\.sclk_sample' "$build/renamed-sampler.txt" &&
        ! grep -q "stopped before placement" "$build/renamed-sampler.txt"; then
    echo "ok   renamed sampler: floorplan stopped, $(grep -o 'region sclk_check_right: .*' "$build/renamed-sampler.txt")"
else
    echo "FAIL renamed sampler: status $status, the floorplan did not stop on the missing cell"
    failures=$((failures + 1))
fi

# RENAMED REFERENCE NET
# Without the net name the switch LUT cannot be found, and a switch left to
# the placer lands wherever its inputs pull it.
python3 tests/cases/floorplan/rename_net.py "$netlist" "$build/renamed-switch.json" clk_ref40 clk_reference
run_floorplan renamed-switch "$build/renamed-switch.json"
if [ "$status" -ne 0 ] && grep -q 'region reference_switch: no driver of net clk_ref40' "$build/renamed-switch.txt" &&
        ! grep -q "stopped before placement" "$build/renamed-switch.txt"; then
    echo "ok   renamed reference net: floorplan stopped, $(grep -o 'region reference_switch: .*' "$build/renamed-switch.txt" | tail -n 1)"
else
    echo "FAIL renamed reference net: status $status, the floorplan did not stop on the missing net"
    failures=$((failures + 1))
fi

echo "floorplan self-test: $failures failed"
[ "$failures" -eq 0 ]
