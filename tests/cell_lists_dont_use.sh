#!/bin/sh
# The cell list check judges a copy of the final layout, then refuses the same copy with one inverter
# turned into a don't-use cell, and with that one fault more than the copy had, and a copy with a register
# clock gate sized like an SRAM's gate.
# Usage: tests/cell_lists_dont_use.sh [PNR_DIR] [TECHNOLOGY_TCL]
set -u
pnr=${1:-build/pnr}
tech=${2:-build/tech/technology.tcl}
python=${PYTHON:-python3}
for file in "$pnr/final.v" "$pnr/final.def" "$tech"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: no $file (make finish tech)"
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$pnr/final.v" "$pnr/final.def" "$work/"

# faults in a log, or nothing where the check could not judge the layout
faults() {
    if grep -q "^cell lists: PASS" "$1"; then
        echo 0
    else
        sed -n 's/^cell lists: FAIL, \([0-9]*\) faults$/\1/p' "$1"
    fi
}

"$python" checks/cell_lists --netlist "$work/final.v" --def "$work/final.def" --tech "$tech" > "$work/good.log"
good_status=$?
good=$(faults "$work/good.log")
if [ -z "$good" ] || [ $good_status -gt 1 ]; then
    cat "$work/good.log"
    echo "FAIL: the check could not judge the unedited layout (exit $good_status)"
    exit 1
fi

# first plain-named INVx1 in the netlist, in both netlist and DEF
victim=$(sed -n 's/^ INVx1_ASAP7_75t_L \(_[0-9]*_\) .*/\1/p' "$work/final.v" | head -1)
if [ -z "$victim" ]; then
    echo "FAIL: no INVx1_ASAP7_75t_L with a plain name in $pnr/final.v"
    exit 1
fi
sed "s/^ INVx1_ASAP7_75t_L $victim / INVxp33_ASAP7_75t_L $victim /" "$work/final.v" > "$work/bad.v"
sed "s/^\( *- $victim \)INVx1_ASAP7_75t_L /\1INVxp33_ASAP7_75t_L /" "$work/final.def" > "$work/bad.def"
if cmp -s "$work/final.v" "$work/bad.v" || cmp -s "$work/final.def" "$work/bad.def"; then
    echo "FAIL: could not edit $victim in both files"
    exit 1
fi

"$python" checks/cell_lists --netlist "$work/bad.v" --def "$work/bad.def" --tech "$tech" > "$work/bad.log"
status=$?
bad=$(faults "$work/bad.log")
expected="FAIL dont_use: $victim is a INVxp33_ASAP7_75t_L, which is on the don't-use list"
if [ $status -ne 1 ] || ! grep -qxF "$expected" "$work/bad.log" || [ "$bad" != $((good + 1)) ]; then
    cat "$work/bad.log"
    echo "FAIL: the check did not refuse $victim as a don't-use cell (exit $status, $bad faults against $good)"
    exit 1
fi

# a register clock gate sized like an SRAM's gate
gate=$("$python" - "$work" <<'PY'
import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
netlist = (work / "final.v").read_text()
match = re.search(r"^ ICGx1_ASAP7_75t_L (\S+) ", netlist, re.M)
if match:
    name = match.group(1)
    (work / "gate.v").write_text(netlist.replace(f" ICGx1_ASAP7_75t_L {name} ", f" ICGx8DC_ASAP7_75t_L {name} ", 1))
    # the DEF escapes brackets and has no leading backslash
    def_name = name.lstrip("\\").replace("[", "\\[").replace("]", "\\]")
    def_text = (work / "final.def").read_text()
    (work / "gate.def").write_text(def_text.replace(f"- {def_name} ICGx1_ASAP7_75t_L ",
                                                    f"- {def_name} ICGx8DC_ASAP7_75t_L ", 1))
    print(name)
PY
)
if [ -z "$gate" ] || cmp -s "$work/final.v" "$work/gate.v" || cmp -s "$work/final.def" "$work/gate.def"; then
    echo "FAIL: could not size a register clock gate up in both files"
    exit 1
fi
"$python" checks/cell_lists --netlist "$work/gate.v" --def "$work/gate.def" --tech "$tech" > "$work/gate.log"
status=$?
if [ $status -ne 1 ] || ! grep -qF "ICGx8DC_ASAP7_75t_L drives more than an SRAM's clock pin" "$work/gate.log"; then
    cat "$work/gate.log"
    echo "FAIL: the check took an SRAM gate cell on a register clock gate (exit $status)"
    exit 1
fi

cat "$work/good.log"
grep "^FAIL dont_use" "$work/bad.log"
grep "^FAIL placed_by_step" "$work/gate.log"
if [ "$good" -eq 0 ]; then
    echo "PASS: the check passes the unedited layout and refuses $victim as INVxp33_ASAP7_75t_L"
else
    echo "PASS: the check refuses $victim as INVxp33_ASAP7_75t_L (the unedited layout has $good faults of its own)"
fi
