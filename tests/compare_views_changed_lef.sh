#!/bin/sh
# The view comparison passes the two hand-offs and fails when the change's abstract differs from the release's.
# Usage: tests/compare_views_changed_lef.sh RELEASE_HANDOFF CHANGE_HANDOFF
set -u
release=${1:-build/handoff}
change=${2:-build/handoff_eco}
if [ ! -f "$release/prach_analyzer.lef" ] || [ ! -f "$change/prach_analyzer.lef" ]; then
    echo "FAIL: no abstract in $release or $change (make handoff, make eco-handoff)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! python3 eco/compare_views.py --release "$release" --change "$change" --out "$work/good.txt" > "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the comparison refuses the two hand-offs"
    exit 1
fi

# the change's abstract with its first pin moved by one database unit
mkdir "$work/change"
cp "$change"/* "$work/change/" 2>/dev/null
awk '!done && /RECT/ { done = sub(/RECT +[^ ]+/, "RECT 0.001") } { print }' "$change/prach_analyzer.lef" \
    > "$work/change/prach_analyzer.lef"
python3 eco/compare_views.py --release "$release" --change "$work/change" --out "$work/bad.txt" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -q "prach_analyzer.lef: changed, but a metal-only change must keep it" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the comparison did not refuse a changed abstract (exit $status)"
    exit 1
fi
echo "PASS: the comparison refuses a changed abstract"
