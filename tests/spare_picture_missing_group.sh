#!/bin/sh
# The spare picture draws the layout's own groups and fails on a copy of the layout without the components
# of the first planned group.
# Usage: tests/spare_picture_missing_group.sh [DEF] [PLAN]
set -u
def=${1:-build/pnr/final.def}
plan=${2:-build/pnr/spare_plan.txt}
python=${PYTHON:-python3}
if [ ! -f "$def" ] || [ ! -f "$plan" ]; then
    echo "FAIL: no layout at $def or no spare plan at $plan (make finish)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! "$python" checks/spare_picture --def "$def" --plan "$plan" --out "$work/good.png" > "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the spare picture refuses the unedited layout"
    exit 1
fi

# every component statement of the first planned group left out, up to its closing semicolon
group=$(awk '!/^#/ && $1 != "group" && NF == 5 { print $1; exit }' "$plan")
if [ -z "$group" ]; then
    echo "FAIL: no group in $plan"
    exit 1
fi
awk -v prefix="spare_${group}_" '
    /^COMPONENTS / { inside = 1 }
    /^END COMPONENTS/ { inside = 0 }
    inside && $1 == "-" && index($2, prefix) == 1 { skip = 1 }
    !skip { print }
    skip && /;/ { skip = 0 }
' "$def" > "$work/missing.def"
if [ "$(grep -c "^ *- spare_${group}_" "$def")" -eq "$(grep -c "^ *- spare_${group}_" "$work/missing.def")" ]; then
    echo "FAIL: no component of group $group in $def"
    exit 1
fi

"$python" checks/spare_picture --def "$work/missing.def" --plan "$plan" --out "$work/bad.png" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -qE "spare picture: FAIL, group $group \([a-z0-9_]+\) has no cell in" "$work/bad.log" \
    || [ -e "$work/bad.png" ]; then
    cat "$work/bad.log"
    echo "FAIL: the spare picture did not refuse the layout without group $group (exit $status)"
    exit 1
fi
cat "$work/bad.log"
echo "PASS: the spare picture draws the layout and refuses it without group $group"
