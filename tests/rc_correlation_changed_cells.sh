#!/bin/sh
# The RC correlation check must refuse a path over 5% whose cells changed after global route, and pass the
# same sample without it.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# 500 paths within 1%, one of them resized after global route
python3 - "$work" <<'PY' || exit 1
import sys

work = sys.argv[1]
with open(f"{work}/extracted.tsv", "w") as extracted, open(f"{work}/good.tsv", "w") as good, \
        open(f"{work}/bad.tsv", "w") as bad:
    for number in range(500):
        start, end = f"launch_{number}/CLK", f"capture_{number}/D"
        delay = 600.0 + number
        cells = f"launch_{number},gate_{number},capture_{number}"
        extracted.write(f"{start}\t{end}\t10.0\t0.0\t{delay:.1f}\t{cells}\n")
        if number == 7:
            resized = f"launch_{number},gate_{number}_resized,capture_{number}"
            good.write(f"{start}\t{end}\t10.0\t0.0\t{delay * 1.01:.1f}\t{resized}\n")
            bad.write(f"{start}\t{end}\t10.0\t0.0\t{delay * 1.08:.1f}\t{resized}\n")
        else:
            good.write(f"{start}\t{end}\t10.0\t0.0\t{delay * 1.005:.1f}\t{cells}\n")
            bad.write(f"{start}\t{end}\t10.0\t0.0\t{delay * 1.005:.1f}\t{cells}\n")
PY
: > "$work/db.odb"

status=0
python3 checks/rc_correlation --worst "$work/extracted.tsv" --estimated "$work/good.tsv" \
    --estimated-database "$work/db.odb" --layout false --work "$work/good" > "$work/good.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "rc correlation: pass" "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the RC correlation check refused a sample within its limits"
    status=1
fi
python3 checks/rc_correlation --worst "$work/extracted.tsv" --estimated "$work/bad.tsv" \
    --estimated-database "$work/db.odb" --layout false --work "$work/bad" > "$work/bad.log" 2>&1
if [ $? -ne 1 ] || ! grep -q "FAIL 1 of 500 paths differ by over 5%" "$work/bad.log" \
        || ! grep -q "+8.0% .*launch_7/CLK to capture_7/D (cells changed)" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the RC correlation check passed a path 8% off whose cells changed"
    status=1
fi
[ $status -eq 0 ] && grep "FAIL" "$work/bad.log" && echo "PASS: the RC correlation check refuses a changed path over 5%"
exit $status
