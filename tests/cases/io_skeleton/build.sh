#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=${1:-build/pins/io_skeleton}
lpf=${2:-constraints/tcs.lpf}
seed=${3:-1}
parts=${4:-}
routes=${5:-}
mkdir -p "$out"

sources="$(echo rtl/io/*.v) tests/cases/io_skeleton/io_skeleton.v"
TMPDIR=/tmp yosys -q -l "$out/yosys.log" \
    -p "read_verilog $sources; synth_ecp5 -top io_skeleton -json $out/io_skeleton.json"

# Warnings are errors here, so a clock or I/O placement warning fails the plan.
# PARTS names floorplan parts to apply, such as reference_switch, and ROUTES
# a reference route list to bind before routing.
set -- --85k --package CABGA381 --speed 8 --seed "$seed" --Werror \
    --json "$out/io_skeleton.json" --lpf "$lpf" \
    --textcfg "$out/io_skeleton.config" --report "$out/report.json" --sdf "$out/io_skeleton.sdf" \
    --write "$out/io_skeleton-routed.json" -l "$out/nextpnr.log" -q
[ -z "$parts" ] || set -- "$@" --pre-place scripts/floorplan.py
[ -z "$routes" ] || set -- "$@" --pre-route scripts/reference_routes.py
FLOORPLAN_PARTS=$parts FLOORPLAN_LPF=$lpf REFERENCE_ROUTES=$routes nextpnr-ecp5 "$@"

ecppack --compress "$out/io_skeleton.config" "$out/io_skeleton.bit"
