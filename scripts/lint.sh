#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
[ -f "$primitives" ] || { echo "FAIL lint: $primitives missing"; exit 1; }
sources=$(find rtl -name '*.v' | LC_ALL=C sort)

# WHOLE DESIGN
verilator --lint-only -Wall --top-module tcs_top scripts/lint_waivers.vlt "$primitives" $sources

# EVERY MODULE ALONE
# A module instantiated nowhere would escape the whole-design run.
for file in $sources; do
    module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file" | head -1)
    [ -n "$module" ] || { echo "FAIL lint: no module in $file"; exit 1; }
    verilator --lint-only -Wall --top-module "$module" scripts/lint_waivers.vlt "$primitives" $sources
done
echo "lint: $(echo $sources | wc -w) files clean"
