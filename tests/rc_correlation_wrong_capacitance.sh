#!/bin/sh
# The RC correlation check must fail when the flow's layer capacitance is half as large again as fitted.
# Usage: LAYOUT="..." tests/rc_correlation_wrong_capacitance.sh WORST_PATHS GLOBAL_ROUTE_DB TECH_DIR
set -u
worst=$1
estimated=$2
tech=$3
if [ ! -f "$tech/technology.tcl" ] || [ ! -f "$tech/parasitics.tcl" ]; then
    echo "FAIL: no technology set-up in $tech"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cp "$tech/technology.tcl" "$work/technology.tcl"
python3 - "$tech/parasitics.tcl" "$work/parasitics.tcl" <<'PY' || exit 1
import re
import sys

source, out = sys.argv[1:]
lines, scaled = [], 0
for line in open(source):
    match = re.search(r"-capacitance (\S+)", line)
    if match:
        line = line.replace(match.group(0), f"-capacitance {float(match.group(1)) * 1.5:.5e}")
        scaled += 1
    lines.append(line)
if scaled == 0:
    sys.exit(f"no capacitance in {source}")
open(out, "w").writelines(lines)
PY

python3 checks/rc_correlation --worst "$worst" --estimated-database "$estimated" \
    --layout "$LAYOUT" --tech-dir "$work" --work "$work/run" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL mean bias" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the RC correlation check did not refuse a wrong capacitance (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log"
echo "PASS: the RC correlation check refuses a wrong capacitance"
