#!/bin/sh
# The hand-off views check must fail on an abstract with one pin moved 1 um along its edge, and on one
# with a pin renamed.
# Usage: tests/handoff_views_moved_pin.sh HANDOFF_DIR TECH_DIR
set -u
handoff=$1
tech=$2
for view in prach_analyzer.lef prach_analyzer.gds prach_analyzer.v; do
    if [ ! -f "$handoff/$view" ]; then
        echo "FAIL: no $view in $handoff"
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$handoff/prach_analyzer.lef" "$work" <<'PY' || exit 1
import re
import sys

source, work = sys.argv[1:]
text = open(source).read()
pin = re.search(r"^  PIN (apb_pwrite)\n.*?^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M | re.S)
if not pin:
    sys.exit(f"no RECT for apb_pwrite in {source}")
x1, y1, x2, y2 = (float(value) for value in pin.group(2, 3, 4, 5))
moved = f"RECT  {x1 + 1:g} {y1:g} {x2 + 1:g} {y2:g} ;"
start, end = pin.span(2)[0], pin.span(5)[1] + 2
open(f"{work}/moved.lef", "w").write(text[:start - len("RECT  ")] + moved + text[end:])
open(f"{work}/renamed.lef", "w").write(re.sub(r"\bapb_pwrite\b", "apb_write", text))
PY

status=0
for name in moved renamed; do
    python3 checks/handoff_views --lef "$work/$name.lef" --gds "$handoff/prach_analyzer.gds" \
        --netlist "$handoff/prach_analyzer.v" --tech-dir "$tech" > "$work/$name.log" 2>&1
    result=$?
    if [ $result -ne 1 ] || ! grep -q "FAIL.*apb_" "$work/$name.log"; then
        cat "$work/$name.log"
        echo "FAIL: the hand-off views check passed an abstract with a $name pin (exit $result)"
        status=1
    else
        grep "FAIL" "$work/$name.log"
    fi
done
[ $status -eq 0 ] && echo "PASS: the hand-off views check refuses a moved and a renamed pin"
exit $status
