#!/bin/sh
set -eu
[ $# -ge 3 ] || { echo "usage: stage.sh NAME INPUT... -- COMMAND..." >&2; exit 2; }
name=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    [ -e "$1" ] || { echo "stage.sh: input $1 missing" >&2; exit 2; }
    inputs="$inputs $1"
    shift
done
[ $# -gt 1 ] || { echo "stage.sh: missing -- COMMAND" >&2; exit 2; }
shift

# Stages key on content, not dates, because every checkout lays files anew.
stamp_dir=${STAMP_DIR:-build/stamps}
mkdir -p "$stamp_dir"
digest=$( {
    echo "$*"
    find $inputs -type f | LC_ALL=C sort | while read -r file; do
        echo "$file"
        cat "$file"
    done
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamp_dir/$name" ] && [ "$(cat "$stamp_dir/$name")" = "$digest" ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi
rm -f "$stamp_dir/$name"
"$@"
echo "$digest" > "$stamp_dir/$name"
