#!/bin/sh
# The view comparison of a new spin must accept a new chain order on the same chains and clocks, and refuse
# a chain that moved to another clock.
# Usage: tests/compare_views_spin_chain_clock.sh
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/old" "$work/new" "$work/bad"

for folder in old new bad; do
    printf 'VERSION 5.8 ;\nMACRO prach_analyzer\n  PIN a\n  END a\n  PIN b\n  END b\nEND prach_analyzer\n' \
        > "$work/$folder/prach_analyzer.lef"
done
printf '# chain position instance clock\n0 0 u_a clk_core\n0 1 u_b clk_core\n7 0 u_c pclk\n' \
    > "$work/old/prach_analyzer.scan_chains.txt"
printf '# chain position instance clock\n0 0 u_b clk_core\n0 1 u_a clk_core\n7 0 u_c pclk\n' \
    > "$work/new/prach_analyzer.scan_chains.txt"
printf '# chain position instance clock\n0 0 u_b clk_core\n0 1 u_a clk_core\n7 0 u_c clk_core\n' \
    > "$work/bad/prach_analyzer.scan_chains.txt"

python3 eco/compare_views.py --spin --release "$work/old" --change "$work/new" --out "$work/good.txt" \
    > "$work/good.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "same chains and clocks, order changed" "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the comparison refused a new chain order on the same chains (exit $status)"
    exit 1
fi

python3 eco/compare_views.py --spin --release "$work/old" --change "$work/bad" --out "$work/bad.txt" \
    > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL prach_analyzer.scan_chains.txt: the chains or their clocks changed" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the comparison did not refuse a chain on another clock (exit $status)"
    exit 1
fi
grep FAIL "$work/bad.log"
echo "PASS: the comparison of a new spin refuses a chain on another clock"
