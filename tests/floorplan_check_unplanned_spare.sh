#!/bin/sh
# The floorplan check passes the changed layout with its plan, and fails it with a plan that names another
# spare gate of the same group in place of one that the change connected.
# Usage: tests/floorplan_check_unplanned_spare.sh [CHANGED_DEF] [CHANGE_PLAN] [SPARE_PLAN]
set -u
changed=${1:-build/eco/pnr/final.def}
plan=${2:-build/eco/plan.tsv}
spare_plan=${3:-build/pnr/spare_plan.txt}
for file in "$changed" "$plan" "$spare_plan"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: no $file (make eco-layout)"
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! python3 checks/floorplan_check --def "$changed" --spare-plan "$spare_plan" --spares-used "$plan" > "$work/good.log"; then
    grep FAIL "$work/good.log"
    echo "FAIL: the check refuses the changed layout"
    exit 1
fi

# the first spare gate that drives a net of the change, named as a free gate of its group of the same kind
used=""
other=""
for gate in $(awk -F'\t' '$1 == "connect" && $3 == "Y" && $2 ~ /^spare_[0-9]+_[a-z0-9]+_[0-9]+$/ { print $2 }' "$plan"); do
    for index in 0 1 2 3; do
        candidate="${gate%_*}_$index"
        if [ "$candidate" != "$gate" ] && grep -q -- "^ *- $candidate " "$changed" \
                && ! grep -q "	$candidate	" "$plan"; then
            used=$gate
            other=$candidate
            break 2
        fi
    done
done
if [ -z "$used" ]; then
    echo "FAIL: the plan $plan drives no net from a spare gate with a free gate of its kind in the group"
    exit 1
fi
sed "s/\t$used\t/\t$other\t/" "$plan" > "$work/plan.tsv"

python3 checks/floorplan_check --def "$changed" --spare-plan "$spare_plan" --spares-used "$work/plan.tsv" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -q "pins of the change's spares are not as planned" "$work/bad.log" \
        || ! grep -q "loaded spare outputs, such as $used Y" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the check did not refuse $used connected in place of $other (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log" | head -5
echo "PASS: the check refuses $used connected where the plan names $other"
