#!/bin/sh
# The floorplan check passes the placed layout and fails a copy of it with one SRAM turned by 90 degrees.
# Usage: tests/floorplan_check_rotated_macro.sh [PLACED_DEF]
set -u
placed=${1:-build/pnr/4_place.def}
if [ ! -f "$placed" ]; then
    echo "FAIL: no placed layout at $placed (make place)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! python3 checks/floorplan_check --def "$placed" > "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the check refuses the placed layout"
    exit 1
fi

# first SRAM from R0 or MY to R90
sed -E '0,/fakeram_256x64 \+ (FIXED|FIRM|PLACED) (\( -?[0-9]+ -?[0-9]+ \)) F?N ;/s//fakeram_256x64 + \1 \2 W ;/' \
    "$placed" > "$work/rotated.def"
if cmp -s "$placed" "$work/rotated.def"; then
    echo "FAIL: no SRAM found to rotate in $placed"
    exit 1
fi

python3 checks/floorplan_check --def "$work/rotated.def" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -q "stands in W" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the check did not refuse a rotated SRAM (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log" | head -5
echo "PASS: the check refuses a rotated SRAM"
