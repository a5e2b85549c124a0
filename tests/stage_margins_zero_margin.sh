#!/bin/sh
# The stage margin check must fail when a stage keeps no margin for what the later stages take: here the
# placement margin set to 0 ps, against paths of the set that lose slack from placement to sign-off.
# Usage: LAYOUT="..." tests/stage_margins_zero_margin.sh WORST_PATHS STAGE_DIR
set -u
worst=$1
stages=$2

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed 's/^set flow(setup_margin_place) .*/set flow(setup_margin_place) 0/' flow/settings.tcl > "$work/settings.tcl"
if ! grep -q '^set flow(setup_margin_place) 0$' "$work/settings.tcl"; then
    echo "FAIL: the settings hold no placement margin to set to 0"
    exit 1
fi

python3 checks/stage_margins --settings "$work/settings.tcl" --worst "$worst" --stage-dir "$stages" \
    --layout "$LAYOUT" --sdc-dir constraints --work "$work/run" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL placement: " "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the stage margin check did not refuse a placement margin of 0 ps (exit $status)"
    exit 1
fi
grep "FAIL placement" "$work/bad.log" | head -3
echo "PASS: the stage margin check refuses a placement margin of 0 ps"
