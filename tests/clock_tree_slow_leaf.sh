#!/bin/sh
# The clock tree check must fail when one leaf net of clk_core has ten times its extracted resistance. The leaf
# is the free tree's leaf net with the most resistance at SS, so that the fault is one on any layout.
# Usage: LAYOUT="..." tests/clock_tree_slow_leaf.sh DATABASE SPEF_DIR
set -u
database=$1
spef_dir=$2
for corner in SS TT FF; do
    if [ ! -f "$spef_dir/$corner.spef" ]; then
        echo "FAIL: no $corner.spef in $spef_dir"
        exit 1
    fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the free tree's leaf net with the most resistance
net=$(python3 - "$spef_dir/SS.spef" <<'EOF'
import re
import sys

names, totals = {}, {}
net = None
section = False
for line in open(sys.argv[1]):
    match = re.match(r"(\*\d+)\s+(\S+)$", line.strip())
    if match and not line.startswith("*D_NET"):
        names[match.group(1)] = match.group(2)
    if line.startswith("*D_NET"):
        name = names.get(line.split()[1], line.split()[1])
        net = name if re.fullmatch(r"clknet_leaf_\d+_clk_core", name) else None
        section = False
        if net:
            totals[net] = 0.0
    elif line.startswith("*END"):
        net = None
    elif net and line.startswith("*"):
        section = line.startswith("*RES")
    elif net and section and line.strip():
        totals[net] += float(line.split()[-1])
if not totals:
    sys.exit("no leaf net of clk_core's free tree")
print(max(totals, key=totals.get))
EOF
) || { echo "FAIL: no leaf net found in $spef_dir/SS.spef"; exit 1; }
echo "slow leaf: $net"

# its resistors scaled in each corner's copy
for corner in SS TT FF; do
    NET=$net python3 - "$spef_dir/$corner.spef" "$work/$corner.spef" <<'EOF' || exit 1
import os
import re
import sys

source, out = sys.argv[1:]
net = os.environ["NET"]
index = None
inside = section = False
scaled = 0
with open(source) as spef, open(out, "w") as copy:
    for line in spef:
        if index is None:
            match = re.match(r"(\*\d+)\s+(\S+)$", line.strip())
            if match and match.group(2) == net:
                index = match.group(1)
        if line.startswith("*D_NET"):
            inside = line.split()[1] in (net, index)
        elif line.startswith("*END"):
            inside = section = False
        elif inside and line.startswith("*"):
            section = line.startswith("*RES")
        elif inside and section and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * 10:g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        copy.write(line)
if scaled == 0:
    sys.exit(f"no resistors of {net} in {source}")
EOF
done

python3 checks/clock_tree --database "$database" --spef-dir "$work" --layout "$LAYOUT" --work "$work/run" \
    > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL func SS clk_core: register skew" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the clock tree check did not refuse a slow leaf (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log" | head -4
echo "PASS: the clock tree check refuses a slow leaf"
