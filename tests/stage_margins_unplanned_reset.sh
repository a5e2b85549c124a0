#!/bin/sh
# The stage margin check must fail when placement is timed without an arrival that the built tree gives:
# here the core reset's planned arrival at the insertion budget, so that the reset paths to the port gates
# show about 300 ps more slack at placement than at sign-off.
# Usage: LAYOUT="..." tests/stage_margins_unplanned_reset.sh WORST_PATHS STAGE_DIR
set -u
worst=$1
stages=$2

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/sdc"
cp constraints/prach_analyzer.func.sdc constraints/prach_analyzer.shift.sdc "$work/sdc/"
grep -v 'set_input_delay -clock clk_core 400 \[get_ports core_rst_n\]' constraints/prach_analyzer.interface.sdc \
    > "$work/sdc/prach_analyzer.interface.sdc"
if cmp -s constraints/prach_analyzer.interface.sdc "$work/sdc/prach_analyzer.interface.sdc"; then
    echo "FAIL: the constraints hold no planned reset arrival to take out"
    exit 1
fi

python3 checks/stage_margins --settings flow/settings.tcl --worst "$worst" --stage-dir "$stages" \
    --layout "$LAYOUT" --sdc-dir "$work/sdc" --work "$work/run" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL placement: .* from core_rst_n to " "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the stage margin check did not refuse placement timed without the planned reset arrival (exit $status)"
    exit 1
fi
grep "FAIL placement" "$work/bad.log"
echo "PASS: the stage margin check refuses placement timed without the planned reset arrival"
