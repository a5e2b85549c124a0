#!/bin/sh
# The clock gate assertions must pass a bench run on the RTL and fail it once the correlator's lane gate
# no longer opens for the occasion fields.
# Usage: SIMULATOR="..." tests/clock_gate_checks_narrow_enable.sh MODEL..
set -u
run="+test=drops +seed=2"
assertion='u_correlator\.u_gate_checks\.g_lane\[[0-9]\]\.u_clock_gate_fields'

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# unchanged RTL
if ! python3 checks/clock_gate_runs --simulator "$SIMULATOR" --models "$@" --run "$run" \
    --work "$work/good" > "$work/good.log" 2>&1; then
    cat "$work/good.log"
    echo "FAIL: the clock gate checks failed on the unchanged RTL"
    exit 1
fi

# field_hit dropped from the lane gate's enable
cp -r rtl "$work/rtl"
before='assign lane_enable = fill_hit | start_hit | field_hit | !rst_n;'
after='assign lane_enable = fill_hit | start_hit | !rst_n;'
sed -i "s/$before/$after/" "$work/rtl/correlator.sv"
if ! grep -qF "$after" "$work/rtl/correlator.sv"; then
    echo "FAIL: the lane gate's enable in correlator.sv was not found"
    exit 1
fi

if python3 checks/clock_gate_runs --simulator "$SIMULATOR" --models "$@" --rtl "$work/rtl" --run "$run" \
    --work "$work/bad" > "$work/bad.log" 2>&1; then
    cat "$work/bad.log"
    echo "FAIL: the clock gate checks passed with field_hit dropped from the lane gate"
    exit 1
fi
if ! grep -q "$assertion" "$work"/bad/*.log; then
    cat "$work/bad.log"
    echo "FAIL: the run failed, but not on the lane gate's occasion field assertion"
    exit 1
fi
grep "clock gate" "$work/bad.log" | head -3
echo "PASS: the clock gate checks refuse a lane gate that misses field_hit"
