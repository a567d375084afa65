#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/release}
target=${2:-runs/release-1.0}
[ -f "$out/record/summary.txt" ] || { echo "FAIL release record: $out/record/summary.txt missing"; exit 1; }

# Short text files only, each cut to 200 lines, because runs/ keeps no logs
mkdir -p "$target"
for file in "$out"/record/*.txt; do
    head -n 200 "$file" > "$target/$(basename "$file")"
done
ls "$target"
