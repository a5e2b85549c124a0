#!/bin/sh
# The stage margin check must fail when the detailed route report claims 99 ps of slack on its worst
# clk_core path, more than the layout keeps. The margins are fixed here at 30, 20, 15 and 5 ps.
# Usage: LAYOUT="..." tests/stage_margins_claimed_slack.sh REPORTS DATABASE SPEF_DIR
set -u
reports=$1
database=$2
spef_dir=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir "$work/reports"
for report in 4_place_timing.txt 6_cts_paths.txt 7_global_route_paths.txt 8_route_paths.txt 9_eco_paths.txt; do
    if ! cp "$reports/$report" "$work/reports/"; then
        echo "FAIL: no $report in $reports"
        exit 1
    fi
done
cat > "$work/settings.tcl" <<'EOF'
set flow(setup_margin_place) 30
set flow(setup_margin_cts) 20
set flow(setup_margin_groute) 15
set flow(setup_margin_route) 5
EOF

# the last func_ss setup path of clk_core in the report, claimed at 99 ps
python3 - "$work/reports/8_route_paths.txt" <<'PY' || exit 1
import re
import sys

path = sys.argv[1]
blocks = re.split(r"^(?=Startpoint: )", open(path).read(), flags=re.M)
chosen = [index for index, block in enumerate(blocks) if "Path Group: clk_core" in block
          and "Path Type: max" in block and "Corner: func_ss" in block]
if not chosen:
    sys.exit(f"no clk_core setup path in {path}")
index = chosen[-1]
blocks[index] = re.sub(r"^(\s*)-?[\d.]+(\s+slack \()", r"\g<1>99.0\2", blocks[index], flags=re.M)
open(path, "w").write("".join(blocks))
PY

python3 checks/stage_margins --settings "$work/settings.tcl" --reports "$work/reports" --database "$database" \
    --spef-dir "$spef_dir" --layout "$LAYOUT" --work "$work/run" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL detailed route: .*(99.0 ps at the stage)" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the stage margin check did not refuse a report that claims too much slack (exit $status)"
    exit 1
fi
grep "FAIL detailed route" "$work/bad.log"
echo "PASS: the stage margin check refuses a report that claims too much slack"
