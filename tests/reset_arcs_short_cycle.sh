#!/bin/sh
# The reset arc check must fail when one core cycle leaves the port gates less than their path: at 600 ps
# rec_valid keeps 50 ps inside the block, against some 340 ps of path through the synchronizer's clear arc.
# Usage: LAYOUT="..." tests/reset_arcs_short_cycle.sh DATABASE SS_SPEF TECH_DIR
set -u
database=$1
spef=$2
tech=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

env CORE_PERIOD=600 TECH_DIR="$tech" SDC_DIR=constraints MODE=func DATABASE="$database" PARASITICS="$spef" \
    OUT="$work/func.txt" $LAYOUT checks/reset_arcs.tcl > "$work/bad.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "^reset arcs: FAIL in func" "$work/bad.log" \
   || ! grep -q "^func core_rst_n: rec_valid misses by" "$work/func.txt"; then
    tail -5 "$work/bad.log"
    echo "FAIL: the reset arc check did not refuse a 600 ps core cycle (exit $status)"
    exit 1
fi
grep "misses by" "$work/func.txt"
echo "PASS: the reset arc check refuses a 600 ps core cycle"
