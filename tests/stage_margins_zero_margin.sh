#!/bin/sh
# The stage margin check must fail when a stage keeps less margin than what the later stages take. The
# placement margin is set to 0 ps, or, where every path of the set gains slack from placement to sign-off
# (release 2.2's layout: the worst loss is negative), to 1 ps under the worst loss that the check reads
# with the flow's settings, so that the bad input is a fault on any layout.
# Usage: LAYOUT="..." tests/stage_margins_zero_margin.sh WORST_PATHS STAGE_DIR
set -u
worst=$1
stages=$2

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
grep -q '^set flow(setup_margin_place) ' flow/settings.tcl || {
    echo "FAIL: the settings hold no placement margin"
    exit 1
}

# the worst placement loss with the flow's own margins
python3 checks/stage_margins --settings flow/settings.tcl --worst "$worst" --stage-dir "$stages" \
    --layout "$LAYOUT" --sdc-dir constraints --work "$work/good" > "$work/good.log" 2>&1
loss=$(awk '$1 == "placement" && $2 == "placement" { print $5; exit }' "$work/good.log")
case "$loss" in
    ''|*[!0-9.-]*)
        cat "$work/good.log"
        echo "FAIL: no worst placement loss in the check's table"
        exit 1
        ;;
esac
margin=$(python3 -c "import sys; loss = float(sys.argv[1]); print(0 if loss > 0 else round(loss - 1, 1))" "$loss")
sed "s/^set flow(setup_margin_place) .*/set flow(setup_margin_place) $margin/" flow/settings.tcl > "$work/settings.tcl"

python3 checks/stage_margins --settings "$work/settings.tcl" --worst "$worst" --stage-dir "$stages" \
    --layout "$LAYOUT" --sdc-dir constraints --work "$work/run" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL placement: " "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the stage margin check did not refuse a placement margin of $margin ps, under the worst loss of $loss ps (exit $status)"
    exit 1
fi
grep "FAIL placement" "$work/bad.log" | head -3
echo "PASS: the stage margin check refuses a placement margin of $margin ps (worst loss $loss ps)"
