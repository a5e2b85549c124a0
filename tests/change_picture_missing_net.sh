#!/bin/sh
# The change picture draws the metal-only change as planned and fails on a copy of the plan whose first net to
# reroute is renamed to a net the changed layout does not contain.
# Usage: tests/change_picture_missing_net.sh [START_DEF] [DEF] [PLAN] [TECHNOLOGY]
set -u
start_def=${1:-build/pnr/final.def}
def=${2:-build/eco/pnr/final.def}
plan=${3:-build/eco/plan.tsv}
technology=${4:-build/tech/technology.tcl}
python=${PYTHON:-python3}
for file in "$start_def" "$def" "$plan" "$technology"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: no $file (make finish eco-layout)"
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

lefs=$(sed -n -e 's/^set tech(lef_macros) {\(.*\)}$/\1/p' -e 's/^set tech(lef_cells) {\(.*\)}$/\1/p' "$technology")
lef_options=""
for lef in $lefs; do
    lef_options="$lef_options --lef $lef"
done
if [ -z "$lef_options" ]; then
    echo "FAIL: no LEFs in $technology"
    exit 1
fi

if ! "$python" checks/change_picture --start-def "$start_def" --def "$def" --plan "$plan" $lef_options \
        --out "$work/good.png" > "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the change picture refuses the unedited plan"
    exit 1
fi

# first net to reroute renamed
net=$(awk -F '\t' '$1 == "reroute" { print $2; exit }' "$plan")
if [ -z "$net" ]; then
    echo "FAIL: no net to reroute in $plan"
    exit 1
fi
missing="${net}_missing"
if grep -qF -- "- $missing " "$def"; then
    echo "FAIL: $def holds a net $missing"
    exit 1
fi
awk -F '\t' -v OFS='\t' -v net="$net" '$1 == "reroute" && $2 == net && !done { $2 = net "_missing"; done = 1 } { print }' \
    "$plan" > "$work/missing.tsv"

"$python" checks/change_picture --start-def "$start_def" --def "$def" --plan "$work/missing.tsv" $lef_options \
    --out "$work/bad.png" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -qF "change picture: FAIL, the net $missing to reroute is not in $def" "$work/bad.log" \
    || [ -e "$work/bad.png" ]; then
    cat "$work/bad.log"
    echo "FAIL: the change picture did not refuse the plan with the net $missing (exit $status)"
    exit 1
fi
cat "$work/bad.log"
echo "PASS: the change picture draws the change and refuses a plan that reroutes $missing"
