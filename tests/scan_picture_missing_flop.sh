#!/bin/sh
# The scan picture draws the layout's own chain listing and fails on a copy of it with one flop of chain 3
# renamed to an instance the layout does not contain.
# Usage: tests/scan_picture_missing_flop.sh [DEF] [CHAINS]
set -u
def=${1:-build/pnr/final.def}
chains=${2:-build/pnr/scan_chains.txt}
python=${PYTHON:-python3}
if [ ! -f "$def" ] || [ ! -f "$chains" ]; then
    echo "FAIL: no layout at $def or no chain list at $chains (make finish)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! "$python" checks/scan_picture --def "$def" --chains "$chains" --out "$work/good.png" > "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the scan picture refuses the unedited listing"
    exit 1
fi

# flop at position 800 of chain 3 renamed
awk '$1 == 3 && $2 == 800 { $3 = $3 "_missing" } { print }' "$chains" > "$work/missing.txt"
flop=$(awk '$1 == 3 && $2 == 800 { print $3 }' "$work/missing.txt")
if [ -z "$flop" ]; then
    echo "FAIL: no flop at position 800 of chain 3 in $chains"
    exit 1
fi

"$python" checks/scan_picture --def "$def" --chains "$work/missing.txt" --out "$work/bad.png" > "$work/bad.log"
status=$?
if [ $status -ne 1 ] || ! grep -qF "scan picture: FAIL, chain 3: $flop is not in" "$work/bad.log" \
    || [ -e "$work/bad.png" ]; then
    cat "$work/bad.log"
    echo "FAIL: the scan picture did not refuse the missing flop $flop (exit $status)"
    exit 1
fi
cat "$work/bad.log"
echo "PASS: the scan picture draws the listing and refuses the missing flop $flop"
