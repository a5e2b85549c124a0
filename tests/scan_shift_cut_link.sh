#!/bin/sh
# The scan shift check must fail on a copy of the netlist with one link of chain 3 cut.
# Usage: SIMULATOR="..." tests/scan_shift_cut_link.sh NETLIST CHAINS MODEL..
set -u
netlist=$1
chains=$2
shift 2
if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
    echo "FAIL: no netlist at $netlist or no chain list at $chains"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# SI of the flop at position 800 of chain 3 left open
python3 - "$netlist" "$chains" "$work/cut.v" <<'EOF' || exit 1
import re
import sys

netlist, chains, out = sys.argv[1:]
flop = next(line.split()[2] for line in open(chains) if line.split()[:2] == ["3", "800"])
text = open(netlist).read()
start = text.index("\\" + flop + " ")
end = text.index(";", start)
cut, count = re.subn(r"\.SI\([^()]*\)", ".SI()", text[start:end])
if count != 1:
    sys.exit(f"no SI pin found on {flop}")
open(out, "w").write(text[:start] + cut + text[end:])
print(f"cut: SI of {flop} left open")
EOF

python3 checks/scan_shift --netlist "$work/cut.v" --chains "$chains" --simulator "$SIMULATOR" \
    --models "$@" --work "$work/run" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL chain 3: scan_out\[3\] differs" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the scan shift check did not refuse a cut chain (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log"
echo "PASS: the scan shift check refuses a cut chain"
