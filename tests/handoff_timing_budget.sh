#!/bin/sh
# The hand-off timing read-back must fail when the records' output budget is 100 ps larger than the
# block was signed off with.
# Usage: TIMER="..." tests/handoff_timing_budget.sh HANDOFF_DIR SIGNOFF_TIMING_DIR TECH_DIR
set -u
handoff=$1
signoff=$2
tech=$3
if [ ! -f "$handoff/prach_analyzer_func_SS.sdc" ]; then
    echo "FAIL: no hand-off constraints in $handoff"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed -E '/^set_output_delay 450(\.0*)? .*-max .*\{rec_valid\}/s/^set_output_delay 450(\.0*)?/set_output_delay 550/' \
    "$handoff/prach_analyzer_func_SS.sdc" > "$work/prach_analyzer_func_SS.sdc"
if cmp -s "$handoff/prach_analyzer_func_SS.sdc" "$work/prach_analyzer_func_SS.sdc"; then
    echo "FAIL: no 450 ps budget on rec_valid to change"
    exit 1
fi

python3 checks/handoff_timing --handoff-dir "$handoff" --signoff-timing "$signoff" --tech-dir "$tech" \
    --sdc-dir "$work" --timer "${TIMER:-sta -no_splash -threads 1 -exit}" --modes func --corners SS \
    --work "$work/run" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "func   SS     setup .*FAIL" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the hand-off timing check did not refuse a changed port budget (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log"
echo "PASS: the hand-off timing check refuses a changed port budget"
