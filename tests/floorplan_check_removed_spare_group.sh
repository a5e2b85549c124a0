#!/bin/sh
# The floorplan check passes the placed layout and fails a copy of it without one planned spare cell group.
# Usage: tests/floorplan_check_removed_spare_group.sh [PLACED_DEF] [SPARE_PLAN]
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

# first planned group: its cells, its tie net and its pins on other nets
group=$(awk '$1 ~ /^[0-9]+$/ { print $1; exit }' "$plan")
if [ -z "$group" ]; then
    echo "FAIL: no group in $plan"
    exit 1
fi
awk -v prefix="spare_${group}_" '
    skip { if (/;[ \t]*$/) skip = 0; next }
    $1 == "-" && $2 == prefix "tie_low" && $3 == "(" { skip = !/;[ \t]*$/; next }
    $1 == "-" && index($2, prefix) == 1 { next }
    { gsub("\\( " prefix "[a-z0-9_]+ [A-Za-z0-9]+ \\) ?", ""); print }
' "$placed" > "$work/removed.def"
if grep -q "spare_${group}_" "$work/removed.def" || cmp -s "$placed" "$work/removed.def"; then
    echo "FAIL: spare group $group could not be removed from $placed"
    exit 1
fi

python3 checks/floorplan_check --def "$work/removed.def" --spare-plan "$plan" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -qF "planned spare groups [$group] are not in the layout" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the check did not refuse a layout without spare group $group (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log" | head -5
echo "PASS: the check refuses a layout without spare group $group"
