#!/bin/sh
# The change's timing check passes the changed layout and fails it under a setup margin above every path's slack.
# Usage: tests/change_timing_margin.sh PNR_DIR PLAN TECH_DIR
set -u
pnr=${1:-build/eco/pnr}
plan=${2:-build/eco/plan.tsv}
tech=${3:-build/tech}
if [ ! -f "$pnr/final.odb" ] || [ ! -f "$plan" ]; then
    echo "FAIL: no changed layout in $pnr or no plan $plan (make eco-layout)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# 2,000 ps is over the slack of every path through the change at SS, which are all under one period
env TECH_DIR="$tech" RESULTS_DIR="$pnr" SDC_DIR=constraints PLAN="$plan" REPORT="$work/timing.txt" SETUP_MARGIN=2000 \
    $LAYOUT eco/timing.tcl > "$work/bad.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "under the change's margin of 2000" "$work/bad.log"; then
    tail -20 "$work/bad.log"
    echo "FAIL: the timing check passed the change under a 2,000 ps margin (exit $status)"
    exit 1
fi
grep "under the change's margin" "$work/bad.log" | head -3
echo "PASS: the timing check refuses the change under a 2,000 ps setup margin"
