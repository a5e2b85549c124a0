#!/bin/sh
# The floorplan check passes the placed layout and fails a copy of it with one spare gate's output on a signal net.
# Usage: tests/floorplan_check_loaded_spare.sh [PLACED_DEF] [SPARE_PLAN]
set -u
placed=${1:-build/pnr/4_place.def}
plan=${2:-build/pnr/spare_plan.txt}
if [ ! -f "$placed" ] || [ ! -f "$plan" ]; then
    echo "FAIL: no placed layout at $placed or no spare plan at $plan (make place)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! python3 checks/floorplan_check --def "$placed" --spare-plan "$plan" > "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the check refuses the placed layout"
    exit 1
fi

# Y of the first planned group's first NAND2 joins the first synthesized net with a driver and two loads or
# more on its first line.
group=$(awk '$1 ~ /^[0-9]+$/ { print $1; exit }' "$plan")
spare="spare_${group}_nand2_0"
awk -v pin="( $spare Y )" '
    /^NETS / { nets = 1 }
    nets && !done && $1 == "-" && $2 ~ /^net[0-9]+$/ && !/\( PIN / && gsub(/\( /, "( ") >= 3 {
        sub(/- [^ ]+ /, "&" pin " ")
        done = 1
    }
    { print }
' "$placed" > "$work/loaded.def"
net=$(grep -F "$spare Y )" "$work/loaded.def" | awk '{ print $2 }')
if [ -z "$net" ]; then
    echo "FAIL: no net found in $placed to load $spare"
    exit 1
fi

python3 checks/floorplan_check --def "$work/loaded.def" --spare-plan "$plan" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -qF "loaded spare outputs, such as $spare Y on $net" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the check did not refuse $spare Y on $net (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log" | head -5
echo "PASS: the check refuses $spare Y on $net"
