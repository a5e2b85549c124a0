#!/bin/sh
# The clock tree check must fail when the SRAM clock chain net with the most resistance has a hundred times
# its extracted resistance, so that its SRAM is clocked too late, at SS against the registers' mean and at
# FF against its earliest write register.
# Usage: LAYOUT="..." tests/clock_tree_late_sram.sh DATABASE SPEF_DIR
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

# the chain net with the most resistance at SS
net=$(python3 - "$spef_dir/SS.spef" <<'EOF'
import re
import sys

names = {}
totals = {}
current = None
section = False
with open(sys.argv[1]) as spef:
    for line in spef:
        match = re.match(r"(\*\d+)\s+(\S+)$", line.strip())
        if match and match.group(2).startswith("sram_clock_"):
            names[match.group(1)] = match.group(2)
        if line.startswith("*D_NET"):
            current = line.split()[1] if line.split()[1] in names else None
            section = False
        elif line.startswith("*END"):
            current = None
        elif current and line.startswith("*"):
            section = line.startswith("*RES")
        elif current and section and line.strip():
            totals[current] = totals.get(current, 0.0) + float(line.split()[-1])
if not totals:
    sys.exit("no SRAM clock chain net in the parasitics")
print(names[max(totals, key=totals.get)])
EOF
) || { echo "FAIL: no SRAM clock chain net in $spef_dir/SS.spef"; exit 1; }
echo "slowing $net"

# its resistors scaled in each corner's copy
for corner in SS TT FF; do
    python3 - "$spef_dir/$corner.spef" "$work/$corner.spef" "$net" <<'EOF' || exit 1
import re
import sys

source, out, net = sys.argv[1:]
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
            fields[-1] = f"{float(fields[-1]) * 100:g}"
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
if [ $status -ne 1 ] || ! grep -q "FAIL func SS clk_core: .* SRAM clocks lead the registers" "$work/bad.log" \
    || ! grep -q "FAIL func FF clk_core: .* SRAM clocks lead their earliest write register" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the clock tree check did not refuse a late SRAM clock (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log" | head -4
echo "PASS: the clock tree check refuses a late SRAM clock"
